// elara-EOM bench sequences

package eom_tb_bench;

  timeunit 1ns;
  timeprecision 1ps;

  import eom_pkg::*;
  import eom_tb_pkg::*;
  import eom_tb_fit::*;

  // The sequences are static tasks of a class, which the simulator compiles
  // once each instead of expanding them at every call.
  class bench;

    localparam int MAX_PHASES = 32;
    localparam real FAST_APB_NS = 0.3;

    // Run control

    static task finish_run();
      $display("%t run %s: %0d APB transfers, %0d errors", $realtime, test_name, apb_transfers, error_count);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("%0d errors in run %s", error_count, test_name);
      end
      $finish;
    endtask

    static task progress(input string message);
      $display("%t [%s] %s", $realtime, test_name, message);
    endtask

    // Register access

    // Serialize APB users; the check and the set run without a time step in
    // between, so two processes can't both take the bus.
    static bit apb_taken;

    static task apb_lock();
      forever begin
        if (!apb_taken) begin
          apb_taken = 1'b1;
          break;
        end
        @(apb_taken);
      end
    endtask

    static task apb_unlock();
      apb_taken = 1'b0;
    endtask

    static task apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output logic error, output bit completed,
                           input bit back_to_back = 1'b0);
      apb_lock();
      apb_call(write, address, wdata, rdata, error, completed, back_to_back);
      apb_unlock();
    endtask

    // One transfer through the server, with the bus already taken.
    static task apb_call(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                         output logic [31:0] rdata, output logic error, output bit completed,
                         input bit back_to_back = 1'b0, input int reset_cycle = -1, input realtime core_reset_at = -1.0);
      apb_request_write = write;
      apb_request_address = address;
      apb_request_wdata = wdata;
      apb_request_back_to_back = back_to_back;
      apb_request_reset_cycle = reset_cycle;
      apb_request_core_reset_at = core_reset_at;
      apb_request = 1'b1;
      while (apb_request) #(0.1);
      rdata = apb_reply_rdata;
      error = apb_reply_error;
      completed = apb_reply_completed;
    endtask

    static task reg_write(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] rdata;
      logic error;
      bit completed;
      apb_access(1'b1, address, data, rdata, error, completed);
      if (!completed || error !== 1'b0) begin
        report_error($sformatf("write of 0x%08h to 0x%04h: completed %0d, pslverr %b", data, address, completed, error));
      end
    endtask

    static task reg_read(input logic [15:0] address, output logic [31:0] data);
      logic error;
      bit completed;
      apb_access(1'b0, address, 32'h0, data, error, completed);
      if (!completed || error !== 1'b0) begin
        report_error($sformatf("read of 0x%04h: completed %0d, pslverr %b", address, completed, error));
      end
    endtask

    static task reg_expect(input logic [15:0] address, input logic [31:0] expected_value, input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected_value & mask)) begin
        report_error($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected_value, mask));
      end
    endtask

    // Expect an access to end with apb_pslverr, and a read to return zero.
    static task reg_refused(input bit write, input logic [15:0] address, input logic [31:0] data = 32'hFFFF_FFFF);
      logic [31:0] rdata;
      logic error;
      bit completed;
      apb_access(write, address, data, rdata, error, completed);
      if (!completed || error !== 1'b1) begin
        report_error($sformatf("%s of 0x%04h: completed %0d, pslverr %b, expected an error", write ? "write" : "read", address,
                               completed, error));
      end else if (!write && rdata !== 32'h0) begin
        report_error($sformatf("refused read of 0x%04h returned 0x%08h", address, rdata));
      end
    endtask

    static task status_read(output logic [31:0] status);
      reg_read(REG_STATUS, status);
    endtask

    // Poll STATUS until (STATUS & mask) == value.
    static task wait_status(input logic [31:0] mask, input logic [31:0] value, input realtime limit, input string what);
      logic [31:0] status;
      realtime give_up;
      give_up = $realtime + limit;
      forever begin
        status_read(status);
        if ((status & mask) === value) break;
        if ($realtime > give_up) begin
          report_error($sformatf("%s: STATUS 0x%08h after %0t", what, status, limit));
          break;
        end
        #(20.0);
      end
    endtask

    static task hist_read(input int lane, input int row, output logic [HIST_ROW_W-1:0] data);
      logic [31:0] word;
      logic error;
      bit completed;
      apb_lock();
      for (int w = 0; w < 4; w++) begin
        apb_call(1'b0, HIST_WINDOW | 16'(lane << 12) | 16'(row << 4) | 16'(w << 2), 32'h0, word, error, completed, 1'b1);
        if (!completed || error !== 1'b0) begin
          report_error($sformatf("histogram read lane %0d row %0d word %0d: completed %0d, pslverr %b", lane, row, w, completed, error));
        end
        data[32*w +: 32] = word;
      end
      apb_unlock();
    endtask

    static task result_read(input int row, output logic [RESULT_ROW_W-1:0] data);
      logic [31:0] word;
      logic error;
      bit completed;
      apb_lock();
      for (int w = 0; w < 8; w++) begin
        apb_call(1'b0, RESULT_WINDOW | 16'(row << 5) | 16'(w << 2), 32'h0, word, error, completed, 1'b1);
        if (!completed || error !== 1'b0) begin
          report_error($sformatf("result read row %0d word %0d: completed %0d, pslverr %b", row, w, completed, error));
        end
        data[32*w +: 32] = word;
      end
      apb_unlock();
    endtask

    // Resets

    static task pulse_core_reset(input realtime length = 40.0);
      core_rst_value = 1'b0;
      #(length);
      core_rst_value = 1'b1;
    endtask

    static task pulse_apb_reset(input realtime length = 40.0);
      apb_rst_value = 1'b0;
      #(length);
      apb_rst_value = 1'b1;
    endtask

    static task pulse_rx_reset(input int lane, input realtime length = 10.0);
      rx_rst_value[lane] = 1'b0;
      #(length);
      rx_rst_value[lane] = 1'b1;
    endtask

    // Wait for the bank clear after a core reset, then check the idle state.
    static task wait_ready();
      logic [31:0] status;
      logic error;
      bit completed;
      realtime give_up;
      give_up = $realtime + 5000.0;
      forever begin
        apb_access(1'b0, REG_STATUS, 32'h0, status, error, completed);
        if (completed && error === 1'b0 && status[STATUS_CLEARING] === 1'b0) break;
        if ($realtime > give_up) begin
          report_error($sformatf("design not ready after reset: STATUS 0x%08h, pslverr %b", status, error));
          break;
        end
        #(10.0);
      end
      if ($isunknown({irq_now, apb_pready_now, apb_pslverr_now, phase_load_now})) begin
        report_error("a control output is unknown after reset");
      end
      for (int lane = 0; lane < N_LANES; lane++) begin
        if ($isunknown(phase_code_now[lane])) begin
          report_error($sformatf("phase%0d_code unknown after reset", lane));
        end
      end
      for (int lane = 0; lane < N_LANES; lane++) begin
        consumed[lane] = load_count[lane];
        loads_at_reset[lane] = load_count[lane];
      end
    endtask

    static int loads_at_reset [N_LANES];

    // Sweeps

    static int sweep_phases;
    static int sweep_programmed;
    static int sweep_trailing;
    static int sweep_first;
    static longint sweep_dwell;
    static int sweep_settle;
    static int sweep_timeout;
    static bit sweep_hold;
    static logic [7:0] sweep_lanes;
    static logic [15:0] ber_target [4];
    static int consumed [N_LANES];
    static realtime optional_wait;

    static logic [7:0] phase_set [MAX_PHASES];
    static logic [7:0] phase_dead [MAX_PHASES];
    static logic [7:0] phase_maybe_out [MAX_PHASES];
    static logic [7:0] phase_maybe_dead [MAX_PHASES];
    static logic [7:0] phase_timed_out [MAX_PHASES];
    static logic [7:0] phase_read [MAX_PHASES];
    static logic [7:0] phase_exact [MAX_PHASES];
    static logic [7:0] phase_either [MAX_PHASES];
    static logic [7:0] phase_table [MAX_PHASES];
    static longint table_offset;
    static logic [5:0] phase_flags [MAX_PHASES][N_LANES];
    static logic [5:0] phase_flag_mask [MAX_PHASES][N_LANES];
    static logic [15:0] phase_start [MAX_PHASES];
    static longint phase_first_slot [MAX_PHASES][N_LANES];
    static realtime phase_command_time [MAX_PHASES];
    static realtime phase_taken_time [MAX_PHASES];
    static logic [RESULT_ROW_W-1:0] expect_row [MAX_PHASES][N_LANES];
    static logic [RESULT_ROW_W-1:0] expect_mask [MAX_PHASES][N_LANES];
    static longint read_valid_words;
    static longint read_design_hits;
    static int phases_taken;
    static bit phase_bank [MAX_PHASES];
    static bit sweep_no_fit;
    static longint dwell_register;

    // Set a sweep up with every lane of lanes expected to run cleanly.
    static task plan_sweep(input int first, input int phases, input longint dwell, input logic [7:0] lanes,
                           input bit hold = 1'b0, input logic [7:0] read_lanes = 8'h00);
      sweep_first = first;
      sweep_phases = phases;
      sweep_dwell = dwell;
      sweep_lanes = lanes;
      sweep_hold = hold;
      sweep_programmed = 0;
      sweep_trailing = 1;
      sweep_no_fit = 1'b0;
      dwell_register = -1;
      phases_taken = 0;
      table_offset = 0;
      optional_wait = 300.0;
      for (int k = 0; k < MAX_PHASES; k++) begin
        phase_set[k] = lanes;
        phase_dead[k] = 8'h00;
        phase_maybe_out[k] = 8'h00;
        phase_maybe_dead[k] = 8'h00;
        phase_timed_out[k] = 8'h00;
        phase_read[k] = read_lanes;
        phase_exact[k] = 8'hFF;
        phase_either[k] = 8'h00;
        phase_table[k] = 8'h00;
        for (int lane = 0; lane < N_LANES; lane++) begin
          phase_flags[k][lane] = '0;
          phase_flag_mask[k][lane] = 6'h3F;
        end
      end
    endtask

    // Expect lane to end phase k with flags, its counts unknown.
    static task expect_flags(input int k, input int lane, input logic [5:0] flags, input logic [5:0] mask = 6'h3F,
                             input bit either = 1'b0);
      phase_flags[k][lane] = flags;
      phase_flag_mask[k][lane] = mask;
      phase_exact[k][lane] = 1'b0;
      phase_either[k][lane] = either;
    endtask

    static task start_sweep();
      logic [31:0] last;
      last = 32'((sweep_first + (sweep_programmed > 0 ? sweep_programmed : sweep_phases + sweep_trailing) - 1) % 32);
      reg_write(REG_PHASE_RANGE, (last << 8) | 32'(sweep_first));
      reg_write(REG_DWELL_WORDS, dwell_register >= 0 ? 32'(dwell_register) : 32'(sweep_dwell));
      reg_write(REG_SETTLE_WORDS, 32'(sweep_settle));
      reg_write(REG_TIMEOUT, 32'(sweep_timeout));
      reg_write(REG_LANE_ENABLE, 32'(sweep_lanes));
      for (int k = 0; k < 4; k++) begin
        reg_write(REG_BER_TARGET + 16'(4 * k), 32'(ber_target[k]));
      end
      reg_write(REG_CTRL, sweep_hold ? (32'b1 << CTRL_HOLD) : 32'h0);
      for (int lane = 0; lane < N_LANES; lane++) begin
        consumed[lane] = load_count[lane];
      end
      phases_taken = 0;
      reg_write(REG_CTRL, (sweep_hold ? (32'b1 << CTRL_HOLD) : 32'h0) | (32'b1 << CTRL_START));
      progress($sformatf("sweep started: phases %0d to %0d, dwell %0d, lanes 0x%02h%s", sweep_first, last, sweep_dwell,
                         sweep_lanes, sweep_hold ? ", hold" : ""));
    endtask

    // Take the applied tags of phase k, and work out every lane's window.
    static task take_phase(input int k);
      int phase;
      logic [7:0] waiting;
      logic [7:0] optional_lanes;
      logic [15:0] latest;
      bit any;
      int index;
      realtime give_up;
      phase = (sweep_first + k) % 32;
      optional_lanes = phase_maybe_out[k] | phase_maybe_dead[k];
      waiting = phase_set[k] & ~phase_dead[k] & ~optional_lanes;
      give_up = $realtime + 200.0 + real'(sweep_dwell) * 3.0 + real'(sweep_timeout) * core_period * 2.0 + 40000.0;
      while (waiting != 0) begin
        for (int lane = 0; lane < N_LANES; lane++) begin
          if (waiting[lane] && load_count[lane] > consumed[lane]) begin
            waiting[lane] = 1'b0;
          end
        end
        if (waiting == 0) break;
        if ($realtime > give_up) begin
          report_error($sformatf("phase %0d: no phase_load from lanes 0x%02h", phase, waiting));
          phase_dead[k] |= waiting;
          break;
        end
        #(1.0);
      end

      // Give lanes whose part is open a while longer.
      if ((optional_lanes & phase_set[k]) != 0) begin
        #(optional_wait);
        for (int lane = 0; lane < N_LANES; lane++) begin
          if (optional_lanes[lane] && phase_set[k][lane] && load_count[lane] == consumed[lane]) begin
            if (phase_maybe_out[k][lane]) begin
              phase_set[k][lane] = 1'b0;
              progress($sformatf("phase %0d: lane %0d left out", phase, lane));
            end else begin
              phase_dead[k][lane] = 1'b1;
              progress($sformatf("phase %0d: lane %0d gave no tag", phase, lane));
            end
          end
        end
      end

      // After a lane is given up by the time-out, the others take the phase
      // a second time, and their second answers count.
      if ((phase_timed_out[k] & phase_set[k]) != 0) begin
        for (int lane = 0; lane < N_LANES; lane++) begin
          if (phase_set[k][lane] && !phase_dead[k][lane]) begin
            while (load_count[lane] < consumed[lane] + 2 && $realtime < give_up) #(1.0);
            if (load_count[lane] < consumed[lane] + 2) begin
              report_error($sformatf("phase %0d: lane %0d took no second command after the time-out", phase, lane));
            end else begin
              consumed[lane]++;
            end
          end
        end
      end

      any = 1'b0;
      latest = '0;
      phase_command_time[k] = $realtime;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (phase_set[k][lane] && !phase_dead[k][lane]) begin
          index = consumed[lane] % LOAD_DEPTH;
          if (load_code[lane][index] !== 5'(phase)) begin
            report_error($sformatf("phase %0d: lane %0d applied code %0d", phase, lane, load_code[lane][index]));
          end
          if (!any || tag_ahead(load_tag[lane][index], latest)) begin
            latest = load_tag[lane][index];
          end
          if (load_time[lane][index] < phase_command_time[k]) begin
            phase_command_time[k] = load_time[lane][index];
          end
          any = 1'b1;
        end
      end
      phase_start[k] = any ? latest + 16'(sweep_settle) : 16'(sweep_settle);

      for (int lane = 0; lane < N_LANES; lane++) begin
        if (phase_set[k][lane] && !phase_dead[k][lane]) begin
          index = consumed[lane] % LOAD_DEPTH;
          if (load_count[lane] > consumed[lane] + 1) begin
            report_error($sformatf("phase %0d: lane %0d applied %0d commands", phase, lane, load_count[lane] - consumed[lane]));
          end
          phase_first_slot[k][lane] = load_slot[lane][index] + longint'(16'(phase_start[k] - load_tag[lane][index]));
          consumed[lane]++;
          if (phase_table[k][lane]) begin
            if (lane_slot[lane] >= phase_first_slot[k][lane] + table_offset) begin
              report_error($sformatf("lane %0d passed its table slot before the table was placed", lane));
            end
            set_table_base(lane, phase_first_slot[k][lane] + table_offset);
          end
        end
      end
      phase_taken_time[k] = $realtime;
      phases_taken = k + 1;

      // LANE_ENABLE is sampled at each command, so a planned change of set
      // is written while this phase runs.
      if (k < sweep_phases - 1 && phase_set[k + 1] != phase_set[k]) begin
        reg_write(REG_LANE_ENABLE, 32'(phase_set[k + 1]));
      end

      // End with a phase of no lane. The lanes leave the set at its command
      // and their clocks stop after the flush, so the readback of the held
      // bank and the last fit run with the lanes gated, which the simulator
      // runs many times faster.
      if (k == sweep_phases - 1 && sweep_trailing > 0) begin
        reg_write(REG_LANE_ENABLE, 32'h0);
      end
    endtask

    // Expected result rows of phase k from the expected histograms.
    static task expect_phase(input int k);
      for (int lane = 0; lane < N_LANES; lane++) begin
        expect_row[k][lane] = '0;
        expect_mask[k][lane] = '0;
        if (!phase_set[k][lane]) continue;
        expect_row[k][lane][ROW_FLAGS +: 6] = phase_flags[k][lane];
        expect_row[k][lane][ROW_GOOD] = (phase_flags[k][lane] == 0);
        expect_mask[k][lane][255:248] = 8'hFF;
        expect_mask[k][lane][ROW_FLAGS +: 6] = phase_flag_mask[k][lane];
        expect_mask[k][lane][ROW_GOOD] = (phase_flag_mask[k][lane] == 6'h3F);
        if (phase_exact[k][lane] && !phase_dead[k][lane]) begin
          clear_expected(lane);
          void'(add_window(lane, phase_first_slot[k][lane], sweep_dwell));
          expect_row[k][lane] = fit_model::fit_lane(lane, phase_flags[k][lane], ber_target);
          expect_mask[k][lane] = '1;
        end else if (phase_either[k][lane] && !phase_dead[k][lane]) begin
          clear_expected(lane);
          void'(add_window(lane, phase_first_slot[k][lane], sweep_dwell));
          clean_row[k][lane] = fit_model::fit_lane(lane, 6'h0, ber_target);
        end
      end
    endtask

    static logic [RESULT_ROW_W-1:0] clean_row [MAX_PHASES][N_LANES];

    // What the last checks read, for the dumps
    static logic [HIST_ROW_W-1:0] held_rows [N_LANES][ROWS];
    static logic [RESULT_ROW_W-1:0] result_rows [MAX_PHASES][N_LANES];
    static logic [31:0] row_valid_read [8];

    // Compare the held bank of phase k with the model. The rows are read in
    // row order across the lanes, so that every lane is read while the next
    // phase accumulates in the other bank.
    static task check_held(input int k);
      real saved_period;
      logic [31:0] status;
      logic [HIST_ROW_W-1:0] data;
      logic [7:0] lanes;
      int phase;
      int mismatches [N_LANES];
      longint valid_words;
      phase = (sweep_first + k) % 32;
      wait_status(32'b1 << STATUS_HELD, 32'b1 << STATUS_HELD, 200000.0 + real'(sweep_dwell) * 4.0, $sformatf("phase %0d held", phase));
      status_read(status);
      if (status[12:8] !== 5'(phase) && status[12:8] !== 5'(phase + 1)) begin
        report_error($sformatf("STATUS.PHASE %0d while phase %0d is held", status[12:8], phase));
      end
      phase_bank[k] = status[STATUS_FIT_BANK];
      if (k > 0 && phase_bank[k] == phase_bank[k - 1]) begin
        report_error($sformatf("phase %0d held in bank %0d, the bank of the phase before it", phase, phase_bank[k]));
      end

      reg_write(REG_HIST_BANK, 32'(status[STATUS_FIT_BANK]));
      saved_period = apb_period;
      apb_period = FAST_APB_NS;
      lanes = phase_read[k] & phase_set[k] & ~phase_dead[k] & phase_exact[k];
      for (int lane = 0; lane < N_LANES; lane++) begin
        mismatches[lane] = 0;
        if (!lanes[lane]) continue;
        clear_expected(lane);
        valid_words = add_window(lane, phase_first_slot[k][lane], sweep_dwell);
        read_valid_words += valid_words;
      end
      for (int row = 0; row < ROWS; row++) begin
        for (int lane = 0; lane < N_LANES; lane++) begin
          if (!lanes[lane]) continue;
          hist_read(lane, row, data);
          held_rows[lane][row] = data;
          for (int j = 0; j < BINS_PER_ROW; j++) begin
            read_design_hits += longint'(data[32*j +: 32]);
            if (data[32*j +: 32] !== expected[lane][row][j]) begin
              mismatches[lane]++;
              if (mismatches[lane] <= 4) begin
                report_error($sformatf("phase %0d lane %0d row %0d field %0d: %0d, model %0d", phase, lane, row, j,
                                       data[32*j +: 32], expected[lane][row][j]));
              end
            end
          end
        end
      end
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (!lanes[lane]) continue;
        progress($sformatf("phase %0d lane %0d: %0d rows of bank %0d read, %0d hits in the model, %0d mismatches", phase, lane, ROWS,
                           phase_bank[k], expected_hits(lane), mismatches[lane]));
      end
      apb_period = saved_period;
      reg_write(REG_CTRL, 32'h0);
      if (k < sweep_phases - 1) begin
        reg_write(REG_CTRL, 32'b1 << CTRL_HOLD);
      end
    endtask

    // Compare every result row of the sweep, after DONE.
    static task check_results();
      logic [RESULT_ROW_W-1:0] data;
      logic [RESULT_ROW_W-1:0] want;
      logic [RESULT_ROW_W-1:0] mask;
      logic [31:0] valid_bits [8];
      int phase;
      int row;
      for (int w = 0; w < 8; w++) begin
        reg_read(REG_ROW_VALID + 16'(4 * w), valid_bits[w]);
        row_valid_read[w] = valid_bits[w];
      end
      for (int k = 0; k < sweep_phases; k++) begin
        phase = (sweep_first + k) % 32;
        for (int lane = 0; lane < N_LANES; lane++) begin
          if (!phase_set[k][lane]) continue;
          row = phase * 8 + lane;
          if (valid_bits[row / 32][row % 32] !== 1'b1) begin
            report_error($sformatf("ROW_VALID clear for phase %0d lane %0d", phase, lane));
          end
          result_read(row, data);
          result_rows[k][lane] = data;
          want = expect_row[k][lane];
          mask = expect_mask[k][lane];
          if (phase_either[k][lane] && data[ROW_FLAGS +: 6] === 6'h0) begin
            if (phase_dead[k][lane]) begin
              report_error($sformatf("phase %0d lane %0d gave no tag but its row has no flag", phase, lane));
            end
            want = clean_row[k][lane];
            mask = '1;
          end
          if ((data & mask) !== (want & mask)) begin
            report_error($sformatf("result row phase %0d lane %0d:\n  read  %064h\n  model %064h\n  mask  %064h", phase, lane,
                                   data, want, mask));
          end else if (phase_either[k][lane] || !phase_exact[k][lane]) begin
            progress($sformatf("phase %0d lane %0d: flags 0x%02h as allowed", phase, lane, data[ROW_FLAGS +: 6]));
          end
        end
      end
      progress($sformatf("result rows of %0d phases compared", sweep_phases));
    endtask

    // Follow a started sweep to its end and check it.
    static task follow_sweep();
      for (int k = 0; k < sweep_phases; k++) begin
        take_phase(k);
        expect_phase(k);
        report_phase(k);
        if (sweep_hold) begin
          check_held(k);
        end
      end
      if (sweep_no_fit) return;
      finish_sweep();
    endtask

    static task report_phase(input int k);
      progress($sformatf("phase %0d: start tag 0x%04h, lanes 0x%02h, given up 0x%02h", (sweep_first + k) % 32, phase_start[k],
                         phase_set[k], phase_dead[k]));
    endtask

    // Wait for DONE, then compare STATUS.FAULT, the result rows and LANE_FLAGS.
    static task finish_sweep();
      logic [31:0] status;
      logic [5:0] fault_flags;
      bit either;
      wait_status(32'h3, 32'h2, 100000.0 + real'(sweep_dwell) * 4.0, "sweep end");
      fault_flags = '0;
      either = 1'b0;
      for (int k = 0; k < sweep_phases; k++) begin
        for (int lane = 0; lane < N_LANES; lane++) begin
          if (phase_set[k][lane]) fault_flags |= phase_flags[k][lane];
          if (phase_set[k][lane] && phase_either[k][lane]) either = 1'b1;
        end
      end
      status_read(status);
      if (!either && fault_flags == 0 && status[STATUS_FAULT] !== 1'b0) begin
        report_error("STATUS.FAULT set by a sweep without flags");
      end
      if (!either && fault_flags != 0 && status[STATUS_FAULT] !== 1'b1) begin
        report_error("STATUS.FAULT clear after a sweep with flags");
      end
      check_results();
      check_lane_flags();
      reg_write(REG_STATUS, (32'b1 << STATUS_DONE) | (32'b1 << STATUS_FAULT));
    endtask

    // Compare LANE_FLAGS with the flags of the sweep's windows, then clear them.
    static task check_lane_flags();
      logic [5:0] flags;
      logic [31:0] data;
      bit definite;
      for (int lane = 0; lane < N_LANES; lane++) begin
        flags = '0;
        definite = 1'b1;
        for (int k = 0; k < sweep_phases; k++) begin
          if (!phase_set[k][lane]) continue;
          flags |= phase_flags[k][lane];
          if (phase_either[k][lane] || phase_flag_mask[k][lane] != 6'h3F) definite = 1'b0;
        end
        reg_read(REG_LANE_FLAGS + 16'(4 * lane), data);
        if (definite && data[5:0] !== flags) begin
          report_error($sformatf("LANE_FLAGS%0d reads 0x%02h, the windows had 0x%02h", lane, data[5:0], flags));
        end
        if (data[5:0] != 0) begin
          reg_write(REG_LANE_FLAGS + 16'(4 * lane), 32'h3F);
          reg_expect(REG_LANE_FLAGS + 16'(4 * lane), 32'h0, 32'h3F);
        end
      end
    endtask

    static task run_sweep();
      start_sweep();
      follow_sweep();
    endtask

    // Scoreboard self-check

    // Check the scoreboard against the histogram model's vectors, and the fitter
    // port against the fitter model's, before any stimulus.
    static task check_vectors();
      logic [31:0] vectors [VECTOR_SIZE];
      int position;
      int cases;
      int lane;
      int mismatches;
      longint valid_words;
      longint dwell;
      longint first;

      load_table("tests/cases/stress_words.hex");

      for (int e = 0; e < VECTOR_SIZE; e++) vectors[e] = 'x;
      $readmemh("tests/cases/hist_vectors.hex", vectors);
      if (vectors[0] !== VECTOR_MAGIC || vectors[1] !== N_BINS) begin
        report_error($sformatf("tests/cases/hist_vectors.hex: header %h %h does not fit N_BINS %0d", vectors[0], vectors[1], N_BINS));
        return;
      end
      cases = int'(vectors[2]);
      position = 3;
      mismatches = 0;
      for (int c = 0; c < cases; c++) begin
        set_stimulus(vectors[position], int'(vectors[position + 1]), int'(vectors[position + 2]));
        lane = int'(vectors[position + 3]);
        first = longint'(vectors[position + 4]);
        dwell = longint'(vectors[position + 5]);
        set_table_base(lane, longint'(vectors[position + 6]));
        clear_expected(lane);
        valid_words = add_window(lane, first, dwell);
        if (valid_words != longint'(vectors[position + 7])) begin
          report_error($sformatf("vector case %0d: %0d valid words, model %0d", c, valid_words, vectors[position + 7]));
        end
        position += 8;
        for (int row = 0; row < ROWS; row++) begin
          for (int j = 0; j < BINS_PER_ROW; j++) begin
            if (expected[lane][row][j] !== vectors[position]) mismatches++;
            position++;
          end
        end
      end
      if (mismatches != 0) begin
        report_error($sformatf("scoreboard differs from the histogram model in %0d counts", mismatches));
      end
      progress($sformatf("scoreboard compared with the histogram model on %0d cases, %0d counts differ; stress table %0d entries, %0d words",
                         cases, mismatches, table_entries, table_length()));
      fit_model::check_fit_vectors();
    endtask

    // Start-up

    static task set_clocks(input real apb_ns = FAST_APB_NS);
      logic [15:0] base_tag;
      base_tag = 16'($urandom());
      core_period = 0.709;
      void'($value$plusargs("period_ns=%f", core_period));
      apb_period = apb_ns;
      scan_period = 10.0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        set_rx_ppm(lane, 0.0);
        rx_first_edge[lane] = 0.05 + 0.137 * lane;
        rx_stopped[lane] = 1'b0;
        first_tag[lane] = base_tag + 16'(lane % 3);
        tag_shift[lane] = '0;
        lane_slot[lane] = 0;
        load_count[lane] = 0;
      end
    endtask

    // Power up with every reset asserted, release them, and wait for the clear.
    static task power_up();
      core_rst_value = 1'b0;
      apb_rst_value = 1'b0;
      rx_rst_value = '0;
      sweep_settle = 64;
      sweep_timeout = 1024;
      default_ber_targets();
      clocks_ready = 1'b1;
      #(50.0);
      rx_rst_value = '1;
      apb_rst_value = 1'b1;
      #(10.0);
      core_rst_value = 1'b1;
      wait_ready();
      assertions_wanted = 1'b1;
      checks_on = 1'b1;
      progress("out of reset, banks cleared");
    endtask

    static function void default_ber_targets();
      for (int k = 0; k < 4; k++) begin
        ber_target[k] = fit_model::ber_target_reset(k);
      end
    endfunction

    // Common steps

    static task wait_slot(input int lane, input longint slot);
      while (lane_slot[lane] < slot) #(0.5);
    endtask

    // Wait until phase k has been taken by the follower.
    static task wait_taken(input int k);
      while (phases_taken <= k) #(2.0);
    endtask

    // Shuffle 0 to N_LANES - 1.
    static task shuffle(output int order [N_LANES]);
      int other;
      int temp;
      for (int lane = 0; lane < N_LANES; lane++) order[lane] = lane;
      for (int lane = N_LANES - 1; lane > 0; lane--) begin
        other = $urandom_range(lane, 0);
        temp = order[lane];
        order[lane] = order[other];
        order[other] = temp;
      end
    endtask

    // Read the first rows of one bank of a lane and expect zero.
    static task expect_bank_zero(input int lane, input int bank, input int rows = ROWS);
      logic [HIST_ROW_W-1:0] data;
      real saved_period;
      int nonzero;
      saved_period = apb_period;
      apb_period = FAST_APB_NS;
      reg_write(REG_HIST_BANK, 32'(bank));
      nonzero = 0;
      for (int row = 0; row < rows; row++) begin
        hist_read(lane, row, data);
        if (data !== '0) begin
          nonzero++;
          if (nonzero <= 2) report_error($sformatf("lane %0d bank %0d row %0d reads %032h after the clear", lane, bank, row, data));
        end
      end
      apb_period = saved_period;
      progress($sformatf("lane %0d bank %0d: %0d rows read, %0d not zero", lane, bank, rows, nonzero));
    endtask

    // Expect every register at its reset value.
    static task expect_reset_values();
      reg_expect(REG_CTRL, 32'h0);
      reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFDF);
      reg_expect(REG_IRQ_ENABLE, 32'h0);
      reg_expect(REG_LANE_ENABLE, 32'hFF);
      reg_expect(REG_PHASE_RANGE, 32'h1F00);
      reg_expect(REG_DWELL_WORDS, 32'h10000);
      reg_expect(REG_SETTLE_WORDS, 32'd64);
      reg_expect(REG_TIMEOUT, 32'd1024);
      for (int k = 0; k < 4; k++) reg_expect(REG_BER_TARGET + 16'(4 * k), 32'(fit_model::ber_target_reset(k)));
      for (int lane = 0; lane < N_LANES; lane++) reg_expect(REG_LANE_FLAGS + 16'(4 * lane), 32'h0);
      reg_expect(REG_HIST_BANK, 32'h0);
      for (int w = 0; w < 8; w++) reg_expect(REG_ROW_VALID + 16'(4 * w), 32'h0);
    endtask

    // Tests

    // Full ppm spread and 8 words of skew; every histogram of every lane
    // compared, with every bin of every pattern hit. Every word is valid and
    // every lane runs at its full word rate, so with +workload the run is also
    // the sustained workload: the APB clock keeps its own period through the
    // window and the throughput is printed. The fit is left running, since
    // other runs check the rows.
    static task test_accept();
      int ppm_order [N_LANES];
      int skew_order [N_LANES];
      logic [15:0] base;
      bit workload;
      realtime dwell_start;
      realtime dwell_end;
      workload = $test$plusargs("workload");
      set_clocks(workload ? 5.0 : FAST_APB_NS);
      shuffle(ppm_order);
      shuffle(skew_order);
      base = 16'(32'h10000 - 700 - $urandom_range(300, 0));
      for (int lane = 0; lane < N_LANES; lane++) begin
        set_rx_ppm(lane, -100.0 + 200.0 * real'(ppm_order[lane]) / 7.0);
        first_tag[lane] = base + 16'((skew_order[lane] * 8) / 7);
        progress($sformatf("lane %0d: %0.1f ppm, rx period %0.6f ns, tag skew %0d words", lane,
                           -100.0 + 200.0 * real'(ppm_order[lane]) / 7.0, rx_period[lane], (skew_order[lane] * 8) / 7));
      end
      power_up();

      // The window ends with the bin table, which hits every bin of every
      // pattern at every symbol position, and starts with eye words.
      load_table("tests/cases/bin_words.hex");
      set_stimulus(seed, PROFILE_TABLE, 0);
      plan_sweep(31, 1, 1024, 8'hFF, 1'b1, 8'hFF);
      phase_table[0] = 8'hFF;
      table_offset = sweep_dwell - table_length();
      sweep_no_fit = 1'b1;
      read_valid_words = 0;
      read_design_hits = 0;
      fork
        run_sweep();
        begin
          wait_taken(0);
          wait_slot(0, phase_first_slot[0][0]);
          dwell_start = $realtime;
          wait_slot(0, phase_first_slot[0][0] + sweep_dwell);
          dwell_end = $realtime;
        end
      join
      if (16'(phase_start[0] + 16'(sweep_dwell)) < phase_start[0]) begin
        progress("the window crossed tag 0xFFFF");
      end
      check_lane_flags();
      progress($sformatf("%0d hits counted by the design in %0d valid words", read_design_hits, read_valid_words));
      if (read_design_hits != 4 * read_valid_words) begin
        report_error("the design did not count four hits a word");
      end
      if (workload) begin
        $display("FIGURE hits_per_word %0.4f", real'(read_design_hits) / real'(read_valid_words));
        $display("FIGURE dwell_start_ns %0.1f", dwell_start);
        $display("FIGURE dwell_end_ns %0.1f", dwell_end);
      end
    endtask

    // Acceptance over a long window, with the driven words and the readback
    // dumped for the reference model. The lanes run from -100 to +100 ppm, so
    // they drift apart by more than two words in the window, and their first
    // tags lie from 8 words behind to 8 words ahead of a middle lane. The
    // slowest lane is the one furthest behind and the fastest the one furthest
    // ahead, so that their windows end as far apart as the spread allows. The
    // window crosses tag 0xFFFF and every word is valid. It holds eye words
    // alone, since the bin table would close every eye, so that the fit gives
    // real contours and every result row is compared too.
    localparam longint LONG_DWELL = 12288;
    localparam int LONG_SKEW [N_LANES] = '{-8, -6, -3, -1, 0, 3, 6, 8};

    static real long_ppm [N_LANES];
    static int long_loads [N_LANES];

    static task test_accept_long();
      int order [N_LANES];
      logic [15:0] base;
      real drift;
      set_clocks(5.0);
      shuffle(order);

      // Put the start tag about half a window before tag 0
      base = 16'(32'h10000 - 560 - LONG_DWELL / 2 - $urandom_range(1000, 0));
      for (int lane = 0; lane < N_LANES; lane++) begin
        long_ppm[lane] = -100.0 + 200.0 * real'(order[lane]) / 7.0;
        set_rx_ppm(lane, long_ppm[lane]);
        first_tag[lane] = base + 16'(LONG_SKEW[order[lane]]);
        progress($sformatf("lane %0d: %0.1f ppm, rx period %0.6f ns, first tag %0d words from the base", lane, long_ppm[lane],
                           rx_period[lane], LONG_SKEW[order[lane]]));
      end
      drift = real'(LONG_DWELL) * (1.0 / (1.0 - 100.0e-6) - 1.0 / (1.0 + 100.0e-6));
      progress($sformatf("window of %0d slots: the lanes at -100 and +100 ppm drift %0.2f words apart in it", LONG_DWELL, drift));
      power_up();

      set_stimulus(seed, PROFILE_EYE, 0);
      plan_sweep(31, 1, LONG_DWELL, 8'hFF, 1'b1, 8'hFF);
      read_valid_words = 0;
      read_design_hits = 0;

      // Go on after mismatches, so that the dumps are still printed and the
      // comparison can count the hits lost.
      error_limit = 1000;

      // Trace the driven words from before the phase command
      for (int lane = 0; lane < N_LANES; lane++) begin
        trace_count[lane] = 0;
        long_loads[lane] = load_count[lane];
      end
      trace_on = 1'b1;
      run_sweep();
      trace_on = 1'b0;

      check_long_window();
      progress($sformatf("%0d hits counted by the design in %0d valid words", read_design_hits, read_valid_words));
      if (read_design_hits != 4 * read_valid_words) begin
        report_error("the design did not count four hits a word");
      end
      if ($test$plusargs("dump")) begin
        print_dumps();
      end else begin
        progress("no +dump given, so no dump is printed");
      end
    endtask

    // Check that the window crossed tag 0xFFFF and that the trace holds
    // every lane's applied slot and window.
    static task check_long_window();
      longint applied;
      longint first;
      longint last;
      if (16'(phase_start[0] + 16'(sweep_dwell - 1)) < phase_start[0]) begin
        progress($sformatf("the window crossed tag 0xFFFF, %0d slots after its start tag 0x%04h", 32'h10000 - 32'(phase_start[0]),
                           phase_start[0]));
      end else begin
        report_error($sformatf("the window from tag 0x%04h did not cross tag 0xFFFF", phase_start[0]));
      end
      for (int lane = 0; lane < N_LANES; lane++) begin
        applied = load_slot[lane][long_loads[lane] % LOAD_DEPTH];
        first = phase_first_slot[0][lane];
        last = first + sweep_dwell - 1;
        if (load_count[lane] <= long_loads[lane] || applied < trace_first_slot[lane] ||
            last >= trace_first_slot[lane] + longint'(trace_count[lane])) begin
          report_error($sformatf("lane %0d: the trace of slots %0d to %0d misses the applied slot %0d or the window to slot %0d", lane,
                                 trace_first_slot[lane], trace_first_slot[lane] + trace_count[lane] - 1, applied, last));
        end
      end
    endtask

    // Print the run's settings and applied tags, each lane's driven words,
    // the held banks and the result rows as dump lines, each headed DUMP and
    // the name of its file. The bench writes no file itself, so the
    // comparison splits them into files. Each file ends with its count of
    // lines, so that one cut short is seen.
    static function void dump_line(input string file, input string text);
      $display("DUMP %s %s", file, text);
    endfunction

    static task print_dumps();
      int index;
      int lines;
      string file;
      mon_word_t word;
      file = "run.txt";
      dump_line(file, $sformatf("test %s", test_name));
      dump_line(file, $sformatf("seed %0d", seed));
      dump_line(file, $sformatf("n_bins %0d", N_BINS));
      dump_line(file, $sformatf("dwell %0d", sweep_dwell));
      dump_line(file, $sformatf("settle %0d", sweep_settle));
      dump_line(file, $sformatf("phase %0d", sweep_first));
      dump_line(file, $sformatf("bank %0d", phase_bank[0]));
      for (int k = 0; k < 4; k++) begin
        dump_line(file, $sformatf("ber_target %0d %04h", k, ber_target[k]));
      end
      for (int lane = 0; lane < N_LANES; lane++) begin
        index = long_loads[lane] % LOAD_DEPTH;
        dump_line(file, $sformatf("lane %0d ppm %0.3f period_ns %0.6f applied_slot %0d applied_tag %04h applied_code %0d", lane,
                                  long_ppm[lane], rx_period[lane], load_slot[lane][index], load_tag[lane][index],
                                  load_code[lane][index]));
      end
      dump_line(file, $sformatf("end %0d", 7 + 4 + N_LANES));

      for (int lane = 0; lane < N_LANES; lane++) begin
        file = $sformatf("words_lane%0d.txt", lane);
        dump_line(file, $sformatf("lane %0d", lane));
        for (int i = 0; i < trace_count[lane]; i++) begin
          word = trace_word[lane][i];
          dump_line(file, $sformatf("%0d %04h %0d %0d %02h %08h", trace_first_slot[lane] + i, trace_tag[lane][i], word.valid,
                                    word.prior, word.decision, word.sample));
        end
        dump_line(file, $sformatf("end %0d", trace_count[lane] + 1));
      end

      file = "histogram.txt";
      lines = 0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        for (int row = 0; row < ROWS; row++) begin
          dump_line(file, $sformatf("%0d %0d %08h %08h %08h %08h", lane, row, held_rows[lane][row][31:0], held_rows[lane][row][63:32],
                                    held_rows[lane][row][95:64], held_rows[lane][row][127:96]));
          lines++;
        end
      end
      dump_line(file, $sformatf("end %0d", lines));

      file = "results.txt";
      for (int lane = 0; lane < N_LANES; lane++) begin
        index = sweep_first * 8 + lane;
        dump_line(file, $sformatf("%0d %0d %0d %064h", lane, sweep_first, row_valid_read[index / 32][index % 32], result_rows[0][lane]));
      end
      dump_line(file, $sformatf("end %0d", N_LANES));
      progress($sformatf("dumped the settings, %0d lanes' driven words, %0d histogram rows and %0d result rows", N_LANES, lines,
                         N_LANES));
    endtask

    // Counter stress on lane 5, whose spills pass the extra register stage:
    // same-bin collisions, every row of patterns 5 and 10 flagged,
    // back-to-back spills of one row and three carries on one bin, then a
    // dwell in the same bank after the fitter's clear.
    static task test_collide();
      bit stress_bank;
      set_clocks();
      power_up();
      set_stimulus(seed, PROFILE_TABLE, 0);
      plan_sweep(5, 1, table_length(), 8'h20, 1'b1, 8'h20);
      phase_table[0] = 8'h20;
      run_sweep();

      stress_bank = phase_bank[0];

      // Collisions from a narrow eye, in the stress window's bank, which
      // the fitter has cleared. The banks alternate phase by phase, so a
      // second sweep reaches that bank if the first does not.
      set_stimulus(seed + 1, PROFILE_COLLIDE, 16);
      for (int attempt = 0; attempt < 2; attempt++) begin
        plan_sweep(6 + attempt, 1, 1024, 8'h20, 1'b1, 8'h20);
        run_sweep();
        progress($sformatf("collisions held in bank %0d, the stress window in bank %0d", phase_bank[0], stress_bank));
        if (phase_bank[0] == stress_bank) break;
      end
      if (phase_bank[0] != stress_bank) report_error("no dwell reached the stress window's bank again");
    endtask

    // Two phases in a row on lanes 1 and 6 with HOLD. Each held bank is read
    // whole while the next phase accumulates in the other bank, the banks must
    // alternate, and the fit results follow.
    static task test_banks();
      set_clocks();
      power_up();
      plan_sweep(3, 2, 2048, 8'h42, 1'b1, 8'h42);
      run_sweep();
    endtask

    // Each reset alone and all together, at their minimum lengths.
    static task test_resets();
      set_clocks();
      power_up();
      resets_cleared_banks();
      resets_core_alone();
      resets_apb_alone();
      resets_together();
      resets_in_fit();
    endtask

    // The first dwell after power-up against the model, with memories that
    // start unknown, then the other bank, which must read zero.
    static task resets_cleared_banks();
      plan_sweep(0, 1, 512, 8'h01, 1'b1, 8'h01);
      run_sweep();
      expect_bank_zero(0, phase_bank[0] ? 0 : 1, 32);
    endtask

    // Core reset alone in mid-dwell, with accesses during it and in the first
    // APB cycle after it.
    static task resets_core_alone();
      realtime asserted;
      logic [31:0] rdata;
      logic error;
      bit completed;
      plan_sweep(1, 1, 2048, 8'h81);
      start_sweep();
      take_phase(0);
      wait_slot(7, phase_first_slot[0][7] + 500 + $urandom_range(200, 0));
      progress("core reset in mid-dwell");
      asserted = $realtime;
      core_rst_value = 1'b0;
      #(15.0);
      reg_refused(1'b1, REG_SETTLE_WORDS, 32'h155);
      reg_refused(1'b0, REG_ID);
      if (asserted + 40.0 > $realtime) #(asserted + 40.0 - $realtime);
      core_rst_value = 1'b1;
      apb_access(1'b1, REG_SETTLE_WORDS, 32'h2AA, rdata, error, completed);
      if (!completed) report_error("write in the first cycle after the core reset never completed");
      progress($sformatf("write in the first APB cycle after the core reset: pslverr %b", error));
      wait_ready();
      reg_expect(REG_SETTLE_WORDS, error ? 32'd64 : 32'h2AA);
      reg_write(REG_SETTLE_WORDS, 32'd64);
      expect_reset_values();
      for (int i = 0; i < N_LANES; i++) begin
        if (phase_code_now[i] !== 5'h0) report_error($sformatf("phase%0d_code is %0d after a core reset", i, phase_code_now[i]));
      end
      plan_sweep(2, 1, 1024, 8'h80);
      run_sweep();
    endtask

    // APB reset alone in APB cycles 0, 2, 4 and 6 of a write, with a sweep
    // going on.
    static task resets_apb_alone();
      int refused;
      logic [31:0] rdata;
      logic [31:0] earlier;
      logic error;
      bit completed;
      real saved_period;
      saved_period = apb_period;
      apb_period = 5.0;
      plan_sweep(3, 1, 2500, 8'h10);
      fork
        run_sweep();
        begin
          wait_taken(0);
          earlier = 32'd1000;
          reg_write(REG_TIMEOUT, earlier);
          for (int offset = 0; offset < 7; offset += 2) begin
            apb_lock();
            apb_call(1'b1, REG_TIMEOUT, 32'd2000 + 32'(offset), rdata, error, completed, 1'b0, offset);
            refused = 0;
            forever begin
              apb_call(1'b0, REG_TIMEOUT, 32'h0, rdata, error, completed);
              if (!completed) report_error("read after an APB reset never completed");
              if (error === 1'b0 || refused > 20) break;
              refused++;
            end
            apb_unlock();
            progress($sformatf("APB reset %0d cycles into a write: %0d accesses refused after it", offset, refused));
            if (rdata !== earlier && rdata !== 32'd2000 + 32'(offset)) begin
              report_error($sformatf("TIMEOUT reads %0d after a write cut by the APB reset", rdata));
            end
            reg_write(REG_TIMEOUT, 32'd1000 + 32'(offset));
            #(100.0);
            reg_expect(REG_TIMEOUT, 32'd1000 + 32'(offset));
            earlier = 32'd1000 + 32'(offset);
          end
          reg_write(REG_TIMEOUT, 32'(sweep_timeout));
          apb_period = saved_period;
        end
      join
    endtask

    // All resets together, at their minimum lengths, from a random point of
    // a sweep, then a clean dwell.
    static task resets_together();
      plan_sweep(20, 1, 800, 8'h06);
      start_sweep();
      #(real'($urandom_range(1200, 200)));
      progress("all resets together");
      rx_rst_value = '0;
      apb_rst_value = 1'b0;
      core_rst_value = 1'b0;
      #(10.0);
      rx_rst_value = '1;
      #(30.0);
      apb_rst_value = 1'b1;
      core_rst_value = 1'b1;
      wait_ready();
      plan_sweep(21, 1, 1024, 8'h06, 1'b1, 8'h04);
      run_sweep();
    endtask

    // A core reset while the fit of a phase runs, followed by a sweep against
    // the reference.
    static task resets_in_fit();
      logic [31:0] status;
      plan_sweep(22, 1, 256, 8'h08, 1'b1);
      start_sweep();
      take_phase(0);
      check_held(0);
      #(900.0);
      status_read(status);
      if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0 || status[STATUS_HELD] !== 1'b0) begin
        report_error($sformatf("STATUS 0x%08h 900 ns after HOLD cleared, while the fit should run", status));
      end
      progress("core reset 900 ns into the fit");
      pulse_core_reset();
      wait_ready();
      plan_sweep(25, 1, 256, 8'h08);
      run_sweep();
    endtask

    // rx resets of one lane at their minimum length, in each slot of the
    // elastic buffer's 16, around its phase commands and tag returns.
    static task test_rx_resets();
      int lane;
      set_clocks();
      power_up();
      lane = $urandom_range(7, 0);
      rx_resets_in_buffer(lane);
      rx_resets_at_command(lane);
    endtask

    // Reset the lane's rx side with its write pointer at each of the 16
    // entries, with traffic going, and check the next window after each eight.
    static task rx_resets_in_buffer(input int lane);
      for (int group = 0; group < 2; group++) begin
        for (int entry = 8 * group; entry < 8 * group + 8; entry++) begin
          wait_slot(lane, lane_slot[lane] + 64 + entry);
          pulse_rx_reset(lane);
        end
        progress($sformatf("lane %0d: rx resets with the write pointer at entries %0d to %0d", lane, 8 * group, 8 * group + 7));
        plan_sweep(4 + group, 1, 256, 8'h01 << lane, group == 1, 8'h01 << lane);
        run_sweep();
      end
    endtask

    // Reset the lane's rx side at steps of one rx cycle across a phase
    // command and the return of its tag. Each trial is a sweep of its own
    // that must run to DONE with no core reset. The pulse is timed from the
    // START write, by the delay to the lane's phase_load measured in a first
    // sweep. The lane's tags lie behind the other lane's, so the start tag
    // never depends on its answer.
    static task rx_resets_at_command(input int lane);
      realtime command_delay;
      realtime started;
      realtime pulse_time;
      realtime applied;
      int other;
      int loads;
      other = (lane + 4) % N_LANES;
      tag_shift[lane] += tag_of(other, lane_slot[other]) - 16'd6 - tag_of(lane, lane_slot[lane]);
      command_delay = 0.0;
      for (int step = 0; step < 9; step++) begin
        plan_sweep(8 + step, 1, 64, (8'h01 << lane) | (8'h01 << other));
        if (step > 0) begin
          phase_maybe_dead[0][lane] = 1'b1;
          expect_flags(0, lane, 6'h10, 6'h3F, 1'b1);
        end
        loads = load_count[lane];
        start_sweep();
        started = $realtime;
        if (step > 0) begin
          pulse_time = started + command_delay + rx_period[lane] * real'(step - 6);
          fork
            begin
              if (pulse_time > $realtime) #(pulse_time - $realtime);
              pulse_rx_reset(lane);
            end
          join_none
        end
        follow_sweep();
        if (step == 0) begin
          command_delay = load_time[lane][loads % LOAD_DEPTH] - started;
          progress($sformatf("lane %0d applies a phase %0.1f ns after START", lane, command_delay));
        end else if (load_count[lane] > loads) begin
          applied = load_time[lane][loads % LOAD_DEPTH];
          progress($sformatf("rx reset %0.1f ns from the lane's phase_load (%0d rx cycles planned), sweep done", pulse_time - applied,
                             step - 6));
        end else begin
          progress($sformatf("rx reset at %0d rx cycles from the expected phase_load, which never came, sweep done", step - 6));
        end
      end
    endtask

    // Lanes disabled and enabled.
    static task test_enables();
      int loads [N_LANES];
      set_clocks();
      power_up();

      // no lane at all
      for (int lane = 0; lane < N_LANES; lane++) loads[lane] = load_count[lane];
      plan_sweep(0, 1, 256, 8'h00);
      run_sweep();
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (load_count[lane] != loads[lane]) report_error($sformatf("lane %0d took a phase with no lane enabled", lane));
      end
      for (int w = 0; w < 8; w++) reg_expect(REG_ROW_VALID + 16'(4 * w), 32'h0);

      // every lane idle through both resets, then lane 0 alone
      progress("core and rx resets with every lane disabled");
      fork
        pulse_core_reset();
        for (int lane = 0; lane < N_LANES; lane++) begin
          automatic int l = lane;
          fork
            pulse_rx_reset(l);
          join_none
        end
      join
      #(20.0);
      wait_ready();
      for (int lane = 0; lane < N_LANES; lane++) loads[lane] = load_count[lane];
      plan_sweep(1, 1, 1024, 8'h01, 1'b1, 8'h01);
      run_sweep();
      for (int lane = 1; lane < N_LANES; lane++) begin
        if (load_count[lane] != loads[lane]) report_error($sformatf("disabled lane %0d took a phase", lane));
      end

      enables_around_window_end(2, 3);
      enables_rx_reset_while_out(3);
    endtask

    // rx resets of a lane whose clocks are stopped, since the phase of no
    // lane that ends every sweep has left it out, once after an even and once
    // after an odd number of phase commands to it. The next phase with the
    // lane must match the model exactly.
    static task enables_rx_reset_while_out(input int lane);
      for (int trial = 0; trial < 2; trial++) begin
        reg_expect(REG_LANE_ENABLE, 32'h0);
        progress($sformatf("lane %0d: rx reset while disabled, after %0d phase commands", lane, load_count[lane] - loads_at_reset[lane]));
        pulse_rx_reset(lane);
        #(100.0);
        plan_sweep(12 + trial, 1, 256, 8'h01 << lane, 1'b1, 8'h01 << lane);
        run_sweep();
      end
    endtask

    // Clear a lane's enable at steps around the end of its window, so that it
    // leaves the next phase while its flush goes on.
    static task enables_around_window_end(input int lane, input int other);
      int row;
      logic [31:0] valid_word;
      longint window_end;
      for (int trial = 0; trial < 2; trial++) begin
        plan_sweep(8 + 2 * trial, 2, 300 + trial, (8'h01 << lane) | (8'h01 << other), trial == 0, 8'h01 << lane);
        phase_maybe_out[1][lane] = 1'b1;
        fork
          run_sweep();
          begin
            wait_taken(0);
            window_end = phase_first_slot[0][lane] + sweep_dwell;
            wait_slot(lane, window_end - 10 + 8 * trial);
            reg_write(REG_LANE_ENABLE, 32'h01 << other);
          end
        join
        row = ((sweep_first + 1) % 32) * 8 + lane;
        reg_read(REG_ROW_VALID + 16'(4 * (row / 32)), valid_word);
        if (!phase_set[1][lane] && valid_word[row % 32] !== 1'b0) begin
          report_error($sformatf("lane %0d left phase %0d but its row is valid", lane, (sweep_first + 1) % 32));
        end
        progress($sformatf("lane %0d disabled %0d slots from its window end: %s the next phase", lane, -10 + 8 * trial,
                           phase_set[1][lane] ? "still in" : "left out of"));
      end
    endtask

    // Missed start, tag slip, overflow, a lane without slots, abort, and
    // TIMEOUT stepped across the phase answers.
    static task test_errors();
      logic [31:0] status;
      int loads;
      set_clocks();
      power_up();

      // start tag already passed
      progress("missed start");
      sweep_settle = 1;
      plan_sweep(0, 1, 256, 8'h01);
      expect_flags(0, 0, 6'h01);
      run_sweep();
      sweep_settle = 64;

      // a tag slip, and an overflow, which needs an rx clock faster than the
      // core clock
      progress("tag slip and overflow");
      plan_sweep(1, 1, 1200, 8'h18);
      phase_flags[0][4] = 6'h02;
      expect_flags(0, 3, 6'h04, 6'h3D);
      fork
        run_sweep();
        begin
          wait_taken(0);
          wait_slot(4, phase_first_slot[0][4] + 100);
          tag_shift[4] += 16'd3;
          progress($sformatf("lane 4: tag 0x%04h at slot %0d of the window, 0x%04h at the next", tag_of(4, lane_slot[4]) - 16'd3,
                             lane_slot[4] - phase_first_slot[0][4], tag_of(4, lane_slot[4] + 1)));
          wait_slot(3, phase_first_slot[0][3] + 300);

          // The design's pointer checks assume the clock ratio, which an
          // overflow needs broken, so they rest meanwhile.
          assertions_wanted = 1'b0;
          rx_period[3] = 0.5;
          #(100.0);
          set_rx_ppm(3, 0.0);
          #(50.0);
          assertions_wanted = 1'b1;
        end
      join

      // rx_clk3 stopped in mid-dwell while lane 3 stays enabled, so the next
      // phase times out on it and commands the others twice
      sweep_timeout = 200;
      progress("rx_clk3 stopped in mid-dwell and across the next phase command");
      plan_sweep(2, 2, 600, 8'h49);
      expect_flags(0, 3, 6'h08);
      expect_flags(1, 3, 6'h08);
      phase_dead[1][3] = 1'b1;
      phase_timed_out[1][3] = 1'b1;
      fork
        run_sweep();
        begin
          wait_taken(0);
          wait_slot(3, phase_first_slot[0][3] + 300);
          rx_stopped[3] = 1'b1;
        end
      join

      // The lane left at the last command, so it answers its newest command
      // once rx_clk3 runs again and it is enabled between sweeps. Its tags are
      // then moved level with the others, since it fell behind while stopped.
      loads = load_count[3];
      rx_stopped[3] = 1'b0;
      reg_write(REG_LANE_ENABLE, 32'h08);
      #(100.0);
      reg_write(REG_LANE_ENABLE, 32'h00);
      if (load_count[3] != loads + 1 || load_code[3][loads % LOAD_DEPTH] !== 5'd3) begin
        report_error($sformatf("lane 3 applied %0d commands after rx_clk3 ran again, the first with code %0d", load_count[3] - loads,
                               load_code[3][loads % LOAD_DEPTH]));
      end
      consumed[3] = load_count[3];
      align_tag(3, 0);

      // lane 6 without slots: rx_rst_n6 held low
      progress("rx_rst_n6 held low in mid-dwell and across a phase command");
      plan_sweep(5, 2, 700, 8'h41);
      expect_flags(0, 6, 6'h10);
      expect_flags(1, 6, 6'h10);
      phase_dead[1][6] = 1'b1;
      fork
        run_sweep();
        begin
          wait_taken(0);
          wait_slot(6, phase_first_slot[0][6] + 300);
          rx_rst_value[6] = 1'b0;
          #(50.0);
          reg_expect(REG_LANE_FLAGS + 16'(4 * 6), 32'h100, 32'h100);
          wait_taken(1);
          wait_slot(0, phase_first_slot[1][0] + 400);
          rx_rst_value[6] = 1'b1;
          #(50.0);
          reg_expect(REG_LANE_FLAGS + 16'(4 * 6), 32'h000, 32'h100);
        end
      join
      sweep_timeout = 1024;

      // rx_clk2 stopped while a command crosses, with TIMEOUT at 0, so the
      // deskew waits for lane 2 until ABORT. The sweep then starts again, and
      // rx_clk2 runs again in the new deskew. The lane must answer only the
      // newest command, and the start tag counts from that answer.
      progress("rx_clk2 stopped across a phase command with TIMEOUT 0, abort in the deskew, and START again");
      sweep_timeout = 0;
      plan_sweep(14, 1, 400, 8'h05);
      rx_stopped[2] = 1'b1;
      start_sweep();
      #(300.0);
      status_read(status);
      if (status[STATUS_BUSY] !== 1'b1) report_error("the sweep ended with lane 2 silent and TIMEOUT at 0");
      reg_write(REG_CTRL, 32'b1 << CTRL_ABORT);
      wait_status(32'b1 << STATUS_BUSY, 32'h0, 20000.0, "abort in the deskew");
      reg_write(REG_STATUS, (32'b1 << STATUS_DONE) | (32'b1 << STATUS_FAULT));
      for (int lane = 0; lane < N_LANES; lane++) reg_write(REG_LANE_FLAGS + 16'(4 * lane), 32'h3F);
      if (load_count[2] != consumed[2]) report_error("lane 2 applied a phase while rx_clk2 was stopped");

      // The command in flight still reaches phase2_load, and then the kept
      // newest command, whose answer alone counts.
      start_sweep();
      #(300.0);
      align_tag(2, 0);
      rx_stopped[2] = 1'b0;
      #(100.0);
      if (load_count[2] != consumed[2] + 2) begin
        report_error($sformatf("lane 2 applied %0d commands once rx_clk2 ran again, not the old and the newest",
                               load_count[2] - consumed[2]));
      end else begin
        consumed[2]++;
      end
      follow_sweep();
      sweep_timeout = 1024;

      // abort in mid-dwell ends the sweep after the current phase, here
      // with DWELL_WORDS above 2^28
      progress("abort");
      plan_sweep(9, 1, 1000, 8'h01);
      dwell_register = 32'h1FFF_FFFF;
      sweep_programmed = 4;
      expect_flags(0, 0, 6'h20);
      fork
        run_sweep();
        begin
          wait_taken(0);
          wait_slot(0, phase_first_slot[0][0] + 400);
          reg_write(REG_CTRL, 32'b1 << CTRL_ABORT);
        end
      join

      errors_deskew_timeouts();
    endtask

    // Result rows against the reference, flush ends, other BER targets, and
    // phases shorter than a fit.
    static task test_fit();
      set_clocks();
      power_up();
      fit_flush_last(0, 3);
      for (int k = 0; k < 4; k++) ber_target[k] = 16'($urandom_range(16'h4000, 16'h0800));
      fit_flush_last(7, 4);
      default_ber_targets();

      progress("three phases, each shorter than a fit");
      plan_sweep(20, 3, 200, 8'h20);
      run_sweep();

      progress("DWELL_WORDS of 0, which counts one slot");
      plan_sweep(24, 1, 1, 8'h01);
      dwell_register = 0;
      run_sweep();
    endtask

    // Make one lane end its window last, with the hits of its last word in
    // row 0, the first row flushed.
    static task fit_flush_last(input int lane, input int other);
      mon_word_t word;
      progress($sformatf("lane %0d flushing last, BER targets %04h %04h %04h %04h", lane, ber_target[0], ber_target[1],
                         ber_target[2], ber_target[3]));
      for (int i = 0; i < N_LANES; i++) set_rx_ppm(i, i == lane ? -100.0 : 100.0);
      tag_shift[lane] -= 16'd8;
      word.valid = 1'b1;
      word.prior = 2'd0;
      word.decision = 8'h00;
      word.sample = {8'(bin_sample(3)), 8'(bin_sample(2)), 8'(bin_sample(1)), 8'(bin_sample(0))};
      set_stimulus(seed + 7 + lane, PROFILE_TABLE, 0);
      table_entries = 1;
      table_count[0] = 1;
      table_word[0] = word;
      plan_sweep(12 + lane, 1, 2048, (8'h01 << lane) | (8'h01 << other), 1'b1, 8'h01 << lane);
      table_offset = sweep_dwell - 1;
      phase_table[0] = 8'h01 << lane;
      run_sweep();
      for (int i = 0; i < N_LANES; i++) set_rx_ppm(i, 0.0);
    endtask

    // Start tags at chosen distances from the tag of the last word that each
    // lane delivered before its arm. Every lane's tag is held through the
    // phase command, moved to the start tag less the distance on the word
    // after its phase_load, and held there until the arm has passed. A lane at
    // distance 0 or 1, or 2^15 + 1 or more, must end at once with the
    // missed-start flag alone. Any other must start counting at the slot that
    // carries the start tag, which a held tag before it or a slip after it
    // would show as a flag. The fit is cut short by a core reset.
    localparam int ARM_TRIALS = 3;
    localparam int ARM_DISTANCE [ARM_TRIALS][N_LANES] = '{
      '{2, 32, 1, 33, 31, 64, 3, 32769},
      '{1, 0, 0, 2, 65535, 1, 63, 32},
      '{32, 31, 2, 1, 0, 33, 1, 64}};
    localparam int ARM_READ [ARM_TRIALS] = '{1, 3, -1};

    static task test_arm();
      set_clocks();
      power_up();
      for (int trial = 0; trial < ARM_TRIALS; trial++) begin
        arm_trial(trial);
      end
      for (int lane = 1; lane < N_LANES; lane++) align_tag(lane, 0);
    endtask

    static task arm_trial(input int trial);
      logic [15:0] base;
      logic [15:0] start;
      logic [31:0] status;
      int latest;
      int distance;
      plan_sweep(trial, 1, 128, 8'hFF, 1'b1, ARM_READ[trial] < 0 ? 8'h00 : 8'h01 << ARM_READ[trial]);
      latest = $urandom_range(N_LANES - 1, 0);
      base = 16'($urandom());
      start = base + 16'(sweep_settle);
      for (int lane = 0; lane < N_LANES; lane++) begin
        distance = ARM_DISTANCE[trial][lane];
        hold_tag(lane, lane == latest ? base : base - 16'($urandom_range(12, 1)));
        jump_tag[lane] = start - 16'(distance);
        jump_pending[lane] = 1'b1;
        if (distance < 2 || distance > 32768) expect_flags(0, lane, 6'h01);
      end
      progress($sformatf("trial %0d: tags held, lane %0d latest, start tag 0x%04h", trial, latest, start));
      start_sweep();
      take_phase(0);
      if (phase_start[0] !== start) report_error($sformatf("start tag 0x%04h expected, the bench found 0x%04h", start, phase_start[0]));

      // Release the tags well after the arm, and find each lane's start slot.
      #(400.0);
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (jump_pending[lane]) report_error($sformatf("lane %0d: no phase_load to move its held tag", lane));
        distance = ARM_DISTANCE[trial][lane];
        phase_first_slot[0][lane] = lane_slot[lane] + longint'(distance);
        release_tag(lane);
      end
      expect_phase(0);
      report_phase(0);
      check_held(0);
      status_read(status);
      if (status[STATUS_FAULT] !== 1'b1) report_error("STATUS.FAULT clear after windows with the missed-start flag");
      check_lane_flags();
      progress($sformatf("trial %0d: distances %0d %0d %0d %0d %0d %0d %0d %0d, flags as expected", trial, ARM_DISTANCE[trial][0],
                         ARM_DISTANCE[trial][1], ARM_DISTANCE[trial][2], ARM_DISTANCE[trial][3], ARM_DISTANCE[trial][4],
                         ARM_DISTANCE[trial][5], ARM_DISTANCE[trial][6], ARM_DISTANCE[trial][7]));
      pulse_core_reset();
      wait_ready();
    endtask

    // Corner cases of the lane window and counters, each checked where the
    // specification fixes the outcome exactly.
    static task test_lane();
      set_clocks();
      power_up();
      lane_carries(2);
      lane_start_passed();
      lane_overflow_and_gaps();
      for (int lane = 1; lane < N_LANES; lane++) align_tag(lane, 0);
    endtask

    // Check the flags of a held sweep, then cut its fit short with a core
    // reset.
    static task cut_sweep();
      logic [31:0] status;
      bit flagged;
      flagged = 1'b0;
      for (int lane = 0; lane < N_LANES; lane++) flagged |= phase_set[0][lane] && phase_flags[0][lane] != 0;
      status_read(status);
      if (status[STATUS_FAULT] !== flagged) begin
        report_error($sformatf("STATUS.FAULT %b after windows with flags %0d", status[STATUS_FAULT], flagged));
      end
      check_lane_flags();
      pulse_core_reset();
      wait_ready();
    endtask

    // One window over the carry table: every bin of every pattern past two
    // carries of its low three bits, then a bin of pattern 12 and one of
    // pattern 3 past 4,096 hits each. The pattern-12 row flags first and is
    // served, so the pattern-3 row flags below the last grant and the arbiter
    // has to wrap to reach it.
    static task lane_carries(input int lane);
      longint fewest;
      longint total;
      int hot [2][2];
      load_table("tests/cases/carry_words.hex");
      set_stimulus(seed, PROFILE_TABLE, 0);

      // check the table before it is used
      hot = '{'{3, N_BINS / 2}, '{12, N_BINS - 3}};
      set_table_base(lane, 0);
      clear_expected(lane);
      total = add_window(lane, 0, table_length());
      fewest = expected[lane][0][0];
      for (int row = 0; row < ROWS; row++) begin
        for (int j = 0; j < BINS_PER_ROW; j++) begin
          if (expected[lane][row][j] < fewest) fewest = expected[lane][row][j];
        end
      end
      progress($sformatf("carry table: %0d words, at least %0d hits in every bin, %0d and %0d in rows %0d and %0d", total, fewest,
                         expected[lane][row_of(hot[0][0], hot[0][1])][hot[0][1] % BINS_PER_ROW],
                         expected[lane][row_of(hot[1][0], hot[1][1])][hot[1][1] % BINS_PER_ROW], row_of(hot[0][0], hot[0][1]),
                         row_of(hot[1][0], hot[1][1])));
      if (fewest < 16) report_error("the carry table leaves a bin below 16 hits");
      for (int h = 0; h < 2; h++) begin
        if (expected[lane][row_of(hot[h][0], hot[h][1])][hot[h][1] % BINS_PER_ROW] <= 4096) begin
          report_error($sformatf("the carry table leaves bin %0d of pattern %0d at 4,096 hits or fewer", hot[h][1], hot[h][0]));
        end
      end

      plan_sweep(0, 1, table_length(), 8'h01 << lane, 1'b1, 8'h01 << lane);
      phase_table[0] = 8'h01 << lane;
      sweep_no_fit = 1'b1;
      run_sweep();
      cut_sweep();
      set_stimulus(seed, PROFILE_EYE, 0);
    endtask

    // Tags that pass the start while the window is armed. Every lane is
    // armed with its tag held 40 short of the start, which lies on a multiple
    // of 64 so that the low bits of each distance borrow. Each lane's tag
    // then moves to the start plus an offset for 8 slots, and back to 3 short
    // of the start, from where it runs on. An offset of 1 to 2^15 passes the
    // start and must end the window with the missed-start flag. Any other
    // offset must leave the window armed, to count from the slot that
    // carries the start tag with no flag.
    localparam int PASSED_OFFSET [N_LANES] = '{1, -1, 32, -32, 33, 32768, -32767, 2};
    localparam int PASSED_READ = 6;

    static task lane_start_passed();
      logic [15:0] start;
      int latest;
      int offset;
      plan_sweep(1, 1, 128, 8'hFF, 1'b1, 8'h01 << PASSED_READ);
      latest = $urandom_range(N_LANES - 1, 0);
      start = 16'($urandom()) & 16'hFFC0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        hold_tag(lane, 16'(start - 16'(sweep_settle)) - (lane == latest ? 16'd0 : 16'($urandom_range(12, 1))));
        jump_tag[lane] = start - 16'd40;
        jump_pending[lane] = 1'b1;
        offset = PASSED_OFFSET[lane];
        if (offset >= 1 && offset <= 32768) expect_flags(0, lane, 6'h01);
      end
      progress($sformatf("start passed while armed: tags held, lane %0d latest, start tag 0x%04h", latest, start));
      start_sweep();
      take_phase(0);
      if (phase_start[0] !== start) report_error($sformatf("start tag 0x%04h expected, the bench found 0x%04h", start, phase_start[0]));

      // Move the tags well after the arm.
      #(400.0);
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (jump_pending[lane]) report_error($sformatf("lane %0d: no phase_load to move its held tag", lane));
        hold_tag(lane, start + 16'(PASSED_OFFSET[lane]));
      end
      #(10.0);
      for (int lane = 0; lane < N_LANES; lane++) hold_tag(lane, start - 16'd3);
      #(10.0);
      for (int lane = 0; lane < N_LANES; lane++) begin
        phase_first_slot[0][lane] = lane_slot[lane] + 3;
        release_tag(lane);
      end
      expect_phase(0);
      report_phase(0);
      check_held(0);
      cut_sweep();
      progress($sformatf("start passed while armed: offsets %0d %0d %0d %0d %0d %0d %0d %0d from the start tag", PASSED_OFFSET[0],
                         PASSED_OFFSET[1], PASSED_OFFSET[2], PASSED_OFFSET[3], PASSED_OFFSET[4], PASSED_OFFSET[5],
                         PASSED_OFFSET[6], PASSED_OFFSET[7]));
    endtask

    // An overflow before the start slot and gaps in the slots around the
    // time-out, with TIMEOUT at 301 core cycles. The core clock runs at 5 ns
    // for 40 words of lane 1, so every lane's buffer fills and drops words
    // while its window is armed. Drops can go on for half a slow cycle and
    // the writer's 6.6 ns view of a read after the core clock is back, about
    // 10 ns in all, and each lane's start slot comes 12 to 15 words (14 ns or
    // more) later. The overflow flag must be set, and every count must be
    // exact. Lane 3 then stops its rx clock for 40 core cycles less than the
    // time-out and must count on, and lane 6 for 40 more and must end with
    // the no-slot flag.
    localparam int OVERFLOW_LANES [4] = '{1, 3, 5, 6};
    localparam int OVERFLOW_MARGIN [4] = '{12, 13, 14, 15};
    localparam int OVERFLOW_WORDS = 40;
    localparam real OVERFLOW_CORE_NS = 5.0;
    localparam int GAP_TIMEOUT = 301;

    static task lane_overflow_and_gaps();
      int lane;
      sweep_settle = 120;
      sweep_timeout = GAP_TIMEOUT;
      plan_sweep(2, 1, 256, 8'h6A, 1'b1, 8'h0A);
      sweep_no_fit = 1'b1;
      foreach (OVERFLOW_LANES[i]) begin
        lane = OVERFLOW_LANES[i];
        tag_shift[lane] += tag_of(1, lane_slot[1]) - tag_of(lane, lane_slot[lane]) - 16'(OVERFLOW_MARGIN[i] - OVERFLOW_MARGIN[0]);
        expect_flags(0, lane, lane == 6 ? 6'h0C : 6'h04);
        phase_exact[0][lane] = (lane != 6);
      end
      fork
        run_sweep();
        begin
          wait_taken(0);
          fork
            overflow_before_start();
            slot_gap(3, GAP_TIMEOUT - 40);
            slot_gap(6, GAP_TIMEOUT + 40);
          join
        end
      join
      cut_sweep();
      sweep_settle = 64;
      sweep_timeout = 1024;
    endtask

    // The design's pointer checks assume the clock ratio, which an overflow
    // needs broken, so they rest until the core clock is back.
    static task overflow_before_start();
      real nominal;
      longint first;
      first = phase_first_slot[0][OVERFLOW_LANES[0]];
      wait_slot(OVERFLOW_LANES[0], first - OVERFLOW_MARGIN[0] - OVERFLOW_WORDS);
      assertions_wanted = 1'b0;
      nominal = core_period;
      core_period = OVERFLOW_CORE_NS;
      wait_slot(OVERFLOW_LANES[0], first - OVERFLOW_MARGIN[0]);
      core_period = nominal;
      foreach (OVERFLOW_LANES[i]) begin
        progress($sformatf("lane %0d: core clock back %0d words before the start slot", OVERFLOW_LANES[i],
                           phase_first_slot[0][OVERFLOW_LANES[i]] - lane_slot[OVERFLOW_LANES[i]]));
      end
      #(50.0);
      assertions_wanted = 1'b1;
    endtask

    static task slot_gap(input int lane, input int cycles);
      wait_slot(lane, phase_first_slot[0][lane] + 100);
      rx_stopped[lane] = 1'b1;
      #(real'(cycles) * core_period);
      rx_stopped[lane] = 1'b0;
      progress($sformatf("lane %0d: rx clock stopped for %0d core cycles in mid-dwell", lane, cycles));
    endtask

    // Core resets at steps of a fraction of a core cycle across APB transfers
    // at the 5 ns period, from 6 ns before the setup phase on: a read of
    // SETTLE_WORDS alone, and a write of it followed at once by a read. Each
    // happens after an even and after an odd number of transfers since the
    // previous core reset, which sets the toggles of the crossing back to
    // zero.
    localparam real CROSSING_READ_STEP = 1.15;
    localparam int CROSSING_READ_STEPS = 36;
    localparam real CROSSING_WRITE_STEP = 2.45;
    localparam int CROSSING_WRITE_STEPS = 29;

    static int crossing_okay [2];
    static int crossing_refused [2];

    static task test_crossing();
      set_clocks(5.0);
      power_up();
      for (int kind = 0; kind < 2; kind++) begin
        crossing_okay[kind] = 0;
        crossing_refused[kind] = 0;
      end
      for (int odd = 0; odd < 2; odd++) begin
        for (int step = 0; step < CROSSING_READ_STEPS; step++) begin
          crossing_trial(1'b0, odd == 1, CROSSING_READ_STEP * real'(step), 32'h1000 + 32'(2 * step + odd));
        end
        progress($sformatf("core resets across a read after %0s transfers: %0d reads completed OKAY, %0d with pslverr so far",
                           odd ? "an odd number of" : "an even number of", crossing_okay[0], crossing_refused[0]));
      end
      for (int odd = 0; odd < 2; odd++) begin
        for (int step = 0; step < CROSSING_WRITE_STEPS; step++) begin
          crossing_trial(1'b1, odd == 1, CROSSING_WRITE_STEP * real'(step), 32'h2000 + 32'(2 * step + odd));
        end
        progress($sformatf("core resets across a write and a read after %0s transfers: %0d writes OKAY, %0d with pslverr so far",
                           odd ? "an odd number of" : "an even number of", crossing_okay[1], crossing_refused[1]));
      end
      progress($sformatf("reads: %0d OKAY, %0d pslverr; writes: %0d OKAY, %0d pslverr", crossing_okay[0], crossing_refused[0],
                         crossing_okay[1], crossing_refused[1]));
    endtask

    static task crossing_trial(input bit write_first, input bit odd, input realtime offset, input logic [31:0] value);
      logic [31:0] rdata;
      logic [31:0] want;
      logic error;
      logic write_error;
      bit completed;
      bit write_completed;
      int refused;

      // Wait for the crossing after the last reset at the fast period, then
      // count transfers: this read, the LANE_ENABLE write that stops the
      // lanes' clocks, the SETTLE_WORDS write and, for an even count, one
      // more read. The transfers under test run at 5 ns.
      apb_period = FAST_APB_NS;
      refused = 0;
      forever begin
        apb_access(1'b0, REG_ID, 32'h0, rdata, error, completed);
        if (completed && error === 1'b0) break;
        refused++;
        if (refused > 40) begin
          report_error("the crossing still refuses accesses 40 transfers after a core reset");
          break;
        end
      end
      reg_write(REG_LANE_ENABLE, 32'h0);
      reg_write(REG_SETTLE_WORDS, value);
      if (!odd) reg_expect(REG_ID, ID_VALUE);
      apb_period = 5.0;

      apb_lock();
      if (write_first) begin
        apb_call(1'b1, REG_SETTLE_WORDS, value + 32'h100, rdata, write_error, write_completed, 1'b0, -1, offset);
        apb_call(1'b0, REG_SETTLE_WORDS, 32'h0, rdata, error, completed, 1'b1);
        if (!write_completed) report_error($sformatf("write with a core reset %0.2f ns from its setup phase never completed", offset - 6.0));
        if (write_error === 1'b0) crossing_okay[1]++;
        else crossing_refused[1]++;
        want = write_error === 1'b0 ? value + 32'h100 : value;
      end else begin
        apb_call(1'b0, REG_SETTLE_WORDS, 32'h0, rdata, error, completed, 1'b0, -1, offset);
        if (error === 1'b0) crossing_okay[0]++;
        else crossing_refused[0]++;
        want = value;
      end
      apb_unlock();
      if (!completed) begin
        report_error($sformatf("read with a core reset %0.2f ns from %s setup phase never completed", offset - 6.0,
                               write_first ? "the write's" : "its"));
      end else if (error === 1'b0 && rdata !== (want & 32'hFFFF)) begin
        report_error($sformatf("read completed OKAY with 0x%08h, 0x%08h written, core reset %0.2f ns from the %s setup phase", rdata,
                               want & 32'hFFFF, offset - 6.0, write_first ? "write's" : "read's"));
      end else if (error !== 1'b0 && rdata !== 32'h0) begin
        report_error($sformatf("refused read returned 0x%08h, core reset %0.2f ns from the setup phase", rdata, offset - 6.0));
      end
      wait (!core_reset_busy);
    endtask

    // Addresses that the register map leaves out
    localparam logic [15:0] UNLISTED [12] = '{16'h0034, 16'h0038, 16'h003C, 16'h0064, 16'h0068, 16'h007C,
                                               16'h00A0, 16'h00FC, 16'h0100, 16'h1FFC, 16'h4000, 16'h7FFC};

    // Registers, errors, back-to-back transfers, reads of result rows that
    // the fusion writes meanwhile, and STATUS polled through sweeps.
    static task test_apb();
      logic [31:0] values [8];
      logic [31:0] rdata;
      logic error;
      bit completed;
      set_clocks();
      power_up();

      progress("reset values");
      reg_expect(REG_ID, ID_VALUE);
      expect_reset_values();
      if (irq_now !== 1'b0) report_error("irq high after reset");

      progress("read-write fields");
      apb_write_read(REG_CTRL, 32'hFFFF_FFF8 | 32'h4, 32'h4);
      reg_write(REG_CTRL, 32'h0);
      apb_write_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h6);
      apb_write_read(REG_IRQ_ENABLE, 32'h0, 32'h0);
      apb_write_read(REG_LANE_ENABLE, 32'hFFFF_FF5A, 32'h5A);
      apb_write_read(REG_LANE_ENABLE, 32'hFFFF_FFFF, 32'hFF);
      apb_write_read(REG_PHASE_RANGE, 32'hFFFF_FFFF, 32'h1F1F);
      apb_write_read(REG_PHASE_RANGE, 32'h0000_0A15, 32'h0A15);
      apb_write_read(REG_DWELL_WORDS, 32'hFFFF_FFFF, 32'h1FFF_FFFF);
      apb_write_read(REG_DWELL_WORDS, 32'h0, 32'h0);
      apb_write_read(REG_SETTLE_WORDS, 32'hFFFF_1234, 32'h1234);
      apb_write_read(REG_TIMEOUT, 32'hFFFF_ABCD, 32'hABCD);
      // Every bit of each BER target word is set and cleared, whatever its
      // reset value, and each word then holds a value of its own, read back
      // after all four are written, so a word that keeps a bit or takes
      // another word's write is seen.
      for (int k = 0; k < 4; k++) begin
        apb_write_read(REG_BER_TARGET + 16'(4 * k), 32'hFFFF_FFFF, 32'h0000_FFFF);
        apb_write_read(REG_BER_TARGET + 16'(4 * k), 32'hFFFF_0000, 32'h0000_0000);
      end
      for (int k = 0; k < 4; k++) reg_write(REG_BER_TARGET + 16'(4 * k), 32'hFFFF_0000 | 32'(16'h1111 * (k + 1)));
      for (int k = 0; k < 4; k++) reg_expect(REG_BER_TARGET + 16'(4 * k), 32'(16'h1111 * (k + 1)));
      apb_write_read(REG_HIST_BANK, 32'hFFFF_FFFF, 32'h1);
      apb_write_read(REG_HIST_BANK, 32'h0, 32'h0);
      reg_expect(REG_LANE_ENABLE | 16'h3, 32'hFF);

      progress("refused accesses");
      reg_refused(1'b1, REG_ID);
      reg_expect(REG_ID, ID_VALUE);
      for (int w = 0; w < 8; w++) reg_refused(1'b1, REG_ROW_VALID + 16'(4 * w));
      reg_refused(1'b1, RESULT_WINDOW);
      reg_refused(1'b1, RESULT_WINDOW + 16'h1FE4);
      reg_refused(1'b1, HIST_WINDOW);
      reg_refused(1'b1, HIST_WINDOW + 16'h7FFC);
      reg_refused(1'b0, HIST_WINDOW | 16'(ROWS << 4));
      reg_refused(1'b0, HIST_WINDOW | 16'(5 << 12) | 16'(255 << 4) | 16'h4);
      foreach (UNLISTED[i]) begin
        reg_refused(1'b0, UNLISTED[i]);
        reg_refused(1'b1, UNLISTED[i]);
      end

      progress("back-to-back transfers at the APB clock's own period");
      apb_period = 5.0;
      for (int i = 0; i < 8; i++) values[i] = $urandom();
      apb_lock();
      apb_call(1'b1, REG_SETTLE_WORDS, values[0], rdata, error, completed, 1'b1);
      apb_call(1'b1, REG_TIMEOUT, values[1], rdata, error, completed, 1'b1);
      apb_call(1'b1, REG_DWELL_WORDS, values[2], rdata, error, completed, 1'b1);
      apb_call(1'b0, REG_SETTLE_WORDS, 32'h0, rdata, error, completed, 1'b1);
      if (rdata !== (values[0] & 32'hFFFF) || error !== 1'b0) report_error($sformatf("back-to-back read of SETTLE_WORDS: 0x%08h", rdata));
      apb_call(1'b0, REG_TIMEOUT, 32'h0, rdata, error, completed, 1'b1);
      if (rdata !== (values[1] & 32'hFFFF) || error !== 1'b0) report_error($sformatf("back-to-back read of TIMEOUT: 0x%08h", rdata));
      apb_call(1'b1, REG_PHASE_RANGE, values[3], rdata, error, completed, 1'b1);
      apb_call(1'b0, REG_DWELL_WORDS, 32'h0, rdata, error, completed, 1'b1);
      if (rdata !== (values[2] & 32'h1FFF_FFFF) || error !== 1'b0) report_error($sformatf("back-to-back read of DWELL_WORDS: 0x%08h", rdata));
      apb_call(1'b0, REG_PHASE_RANGE, 32'h0, rdata, error, completed, 1'b1);
      if (rdata !== (values[3] & 32'h1F1F) || error !== 1'b0) report_error($sformatf("back-to-back read of PHASE_RANGE: 0x%08h", rdata));
      apb_call(1'b0, 16'h0034, 32'h0, rdata, error, completed, 1'b1);
      if (error !== 1'b1) report_error("back-to-back read of an unlisted address without pslverr");
      apb_call(1'b0, REG_ID, 32'h0, rdata, error, completed, 1'b1);
      if (rdata !== ID_VALUE || error !== 1'b0) report_error($sformatf("back-to-back read of ID: 0x%08h", rdata));
      apb_unlock();
      progress($sformatf("%0d transfers so far, %0d wait cycles in all", apb_transfers, apb_wait_cycles));
      apb_period = FAST_APB_NS;
      reg_write(REG_DWELL_WORDS, 32'h10000);
      reg_write(REG_SETTLE_WORDS, 32'd64);
      reg_write(REG_TIMEOUT, 32'd1024);

      progress("status, interrupts and lane flags");
      reg_write(REG_IRQ_ENABLE, 32'h6);
      sweep_settle = 1;
      plan_sweep(0, 1, 64, 8'h80);
      expect_flags(0, 7, 6'h01);
      start_sweep();
      wait_status(32'h3, 32'h2, 100000.0, "sweep end");
      reg_expect(REG_STATUS, 32'h6, 32'h7);
      reg_expect(REG_LANE_FLAGS + 16'd28, 32'h1, 32'h13F);
      reg_expect(REG_LANE_FLAGS, 32'h0, 32'h13F);
      #(40.0);
      if (irq_now !== 1'b1) report_error("irq low with DONE and FAULT enabled");
      reg_write(REG_IRQ_ENABLE, 32'h4);
      reg_write(REG_STATUS, 32'h2);
      reg_expect(REG_STATUS, 32'h4, 32'h7);
      #(40.0);
      if (irq_now !== 1'b1) report_error("irq low with FAULT set and enabled");
      reg_write(REG_STATUS, 32'h4);
      reg_expect(REG_STATUS, 32'h0, 32'h7);
      #(40.0);
      if (irq_now !== 1'b0) report_error("irq high with DONE and FAULT clear");
      reg_write(REG_LANE_FLAGS + 16'd28, 32'h3F);
      reg_expect(REG_LANE_FLAGS + 16'd28, 32'h0, 32'h13F);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      sweep_settle = 64;

      apb_result_read_gaps();
      apb_status_polls();
    endtask

    static task apb_write_read(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected_value);
      reg_write(address, data);
      reg_expect(address, expected_value);
    endtask

    // Read the result rows of one 8-lane sweep again and again while the
    // fusion writes them, one lane after the other, with a ROW_VALID probe
    // after each word to find the gap that each write fell in. A START in
    // mid-sweep must be ignored. Lanes 0 and 1 time the writes; each later
    // lane starts its reads so that its write falls after a chosen word.
    static task apb_result_read_gaps();
      logic [RESULT_ROW_W-1:0] old_row [N_LANES];
      logic [RESULT_ROW_W-1:0] row_data;
      logic [31:0] word;
      logic [31:0] probe;
      logic error;
      bit completed;
      bit done;
      int row;
      int gap;
      int loads;
      int target;
      int count;
      bit [7:0] covered;
      realtime low [N_LANES];
      realtime high [N_LANES];
      realtime probe_end;
      realtime step;
      realtime spacing;
      realtime started;
      realtime predicted;
      covered = '0;
      for (int lane = 0; lane < N_LANES; lane++) result_read(24 * 8 + lane, old_row[lane]);
      plan_sweep(24, 1, 64, 8'hFF);
      start_sweep();
      take_phase(0);
      expect_phase(0);
      loads = load_count[0];
      reg_write(REG_CTRL, 32'b1 << CTRL_START);
      step = 0.0;
      spacing = 0.0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        row = 24 * 8 + lane;
        low[lane] = 0.0;
        high[lane] = 1.0e9;
        if (lane >= 2) begin
          target = 0;
          while (target < 6 && covered[target]) target++;
          spacing = ((low[lane - 1] + high[lane - 1]) - (low[0] + high[0])) / 2.0 / real'(lane - 1);
          predicted = (low[lane - 1] + high[lane - 1]) / 2.0 + spacing;
          started = phase_taken_time[0] + predicted - (real'(target) + 0.5) * step;
          if (started > $realtime) #(started - $realtime);
        end
        started = $realtime;
        probe_end = $realtime;
        done = 1'b0;
        gap = -1;
        while (!done) begin
          apb_lock();
          for (int w = 0; w < 8; w++) begin
            apb_call(1'b0, RESULT_WINDOW | 16'(row << 5) | 16'(w << 2), 32'h0, word, error, completed, 1'b1);
            row_data[32*w +: 32] = word;
            apb_call(1'b0, REG_ROW_VALID + 16'(4 * (row / 32)), 32'h0, probe, error, completed, 1'b1);
            if (probe[row % 32] === 1'b1 && gap < 0) begin
              gap = w;
              low[lane] = probe_end - phase_taken_time[0];
              high[lane] = $realtime - phase_taken_time[0];
            end
            probe_end = $realtime;
          end
          apb_unlock();
          if (step == 0.0) step = ($realtime - started) / 8.0;
          if (row_data === expect_row[0][lane]) begin
            done = 1'b1;
          end else if (row_data !== old_row[lane]) begin
            report_error($sformatf("result row %0d read as a mix of two rows:\n  read %064h\n  old  %064h\n  new  %064h", row,
                                   row_data, old_row[lane], expect_row[0][lane]));
            done = 1'b1;
          end
        end
        if (gap >= 0) covered[gap] = 1'b1;
        progress($sformatf("result row %0d: all eight words from one sweep, the fusion write after word %0d", row, gap));
      end
      wait_status(32'h3, 32'h2, 100000.0, "sweep end");
      reg_write(REG_STATUS, 32'h6);
      if (load_count[0] != loads) report_error("a START while busy started another sweep");
      count = 0;
      for (int w = 0; w < 7; w++) count += covered[w];
      progress($sformatf("the fusion writes fell after words (bit mask) 0x%02h, %0d of the 7 gaps between words", covered, count));
      if (count < 5) report_error("the fusion writes fell in fewer than 5 of the 7 gaps between words");
    endtask

    // STATUS read back to back from START until it shows DONE, in plain,
    // aborted and rx-reset sweeps of one phase on one or two lanes. Every
    // read must show BUSY or DONE, since BUSY may clear only as DONE sets.
    // A read samples STATUS in one core cycle, about every 9 core cycles at
    // the fast APB period and every 47 at 5 ns, so a gap of one cycle is hit
    // by about one sweep in ten at the fast period. The sweeps therefore run
    // at the fast period, many of them, with the lanes, rx offsets, dwell,
    // idle cycles before START and the point of the abort or rx reset drawn
    // from the seed. Each sweep ends with a phase of no lane, so that the fit runs
    // with the lanes' clocks stopped.
    localparam int STATUS_SWEEPS = 24;
    localparam int STATUS_READ_LIMIT = 5000;

    static int status_reads;
    static int status_gaps;

    static function string status_kind(input int kind);
      return kind == 0 ? "plain" : kind == 1 ? "aborted" : "rx reset";
    endfunction

    static task apb_status_polls();
      int lane;
      int other;
      logic [7:0] lanes;
      progress("STATUS polled back to back through sweeps");
      for (int i = 0; i < N_LANES; i++) set_rx_ppm(i, real'($urandom_range(200, 0)) - 100.0);
      sweep_settle = 16;
      sweep_timeout = 1024;
      status_gaps = 0;
      reg_write(REG_LANE_ENABLE, 32'h0);
      for (int sweep = 0; sweep < STATUS_SWEEPS; sweep++) begin
        lane = $urandom_range(N_LANES - 1, 0);
        other = (lane + $urandom_range(N_LANES - 1, 1)) % N_LANES;
        lanes = (8'h01 << lane) | ($urandom_range(3, 0) == 0 ? 8'h01 << other : 8'h00);
        status_sweep(sweep, sweep % 3, lanes, $urandom_range(200, 100));
      end
      progress($sformatf("%0d sweeps, %0d STATUS reads with neither BUSY nor DONE", STATUS_SWEEPS, status_gaps));
      for (int i = 0; i < N_LANES; i++) set_rx_ppm(i, 0.0);
      sweep_settle = 64;
    endtask

    static task status_sweep(input int sweep, input int kind, input logic [7:0] lanes, input int dwell);
      logic [31:0] status;
      logic [31:0] rdata;
      logic error;
      bit completed;
      bit done;
      bit lanes_left;
      int phase;
      int idle_cycles;
      int abort_after;
      int reset_lane;
      int first_loads [N_LANES];
      realtime reset_delay;
      phase = sweep % 31;
      idle_cycles = $urandom_range(15, 0);
      abort_after = $urandom_range(60, 1);
      reset_delay = real'($urandom_range(200, 0));
      do reset_lane = $urandom_range(N_LANES - 1, 0); while (!lanes[reset_lane]);

      // Program the sweep
      reg_expect(REG_STATUS, 32'h0, 32'h3);
      reg_write(REG_PHASE_RANGE, 32'((((phase + 1) % 32) << 8) | phase));
      reg_write(REG_DWELL_WORDS, 32'(dwell));
      reg_write(REG_SETTLE_WORDS, 32'(sweep_settle));
      reg_write(REG_TIMEOUT, 32'(sweep_timeout));
      reg_write(REG_LANE_ENABLE, 32'(lanes));
      for (int lane = 0; lane < N_LANES; lane++) first_loads[lane] = load_count[lane];
      #(real'(idle_cycles) * apb_period);

      // Start, then poll until DONE
      status_reads = 0;
      done = 1'b0;
      lanes_left = 1'b0;
      fork
        begin
          apb_lock();
          apb_call(1'b1, REG_CTRL, 32'b1 << CTRL_START, rdata, error, completed);
          if (!completed || error !== 1'b0) report_error($sformatf("sweep %0d: START write refused", sweep));
          while (!done && status_reads < STATUS_READ_LIMIT) begin
            if (kind == 1 && status_reads == abort_after) begin
              apb_call(1'b1, REG_CTRL, 32'b1 << CTRL_ABORT, rdata, error, completed, 1'b1);
              if (!completed || error !== 1'b0) report_error($sformatf("sweep %0d: ABORT write refused", sweep));
            end

            // Leave the next phase with no lane once the set has taken this one
            if (!lanes_left && commanded(lanes, first_loads)) begin
              apb_call(1'b1, REG_LANE_ENABLE, 32'h0, rdata, error, completed, 1'b1);
              if (!completed || error !== 1'b0) report_error($sformatf("sweep %0d: LANE_ENABLE write refused", sweep));
              lanes_left = 1'b1;
            end

            apb_call(1'b0, REG_STATUS, 32'h0, status, error, completed, 1'b1);
            status_reads++;
            if (!completed || error !== 1'b0) begin
              report_error($sformatf("sweep %0d: STATUS read %0d: completed %0d, pslverr %b", sweep, status_reads, completed, error));
            end else if (status[STATUS_DONE] === 1'b1) begin
              done = 1'b1;
            end else if (status[STATUS_BUSY] !== 1'b1) begin
              status_gaps++;
              report_error($sformatf("%s sweep %0d: STATUS read %0d after START is 0x%08h, neither BUSY nor DONE", status_kind(kind),
                                     sweep, status_reads, status));
            end
          end
          apb_unlock();
          if (!done) report_error($sformatf("sweep %0d: no DONE in %0d STATUS reads", sweep, status_reads));
        end
        if (kind == 2) begin
          while (load_count[reset_lane] == first_loads[reset_lane] && !done) #(1.0);
          #(reset_delay);
          pulse_rx_reset(reset_lane);
        end
      join

      // Clear DONE, FAULT and the lane flags
      reg_write(REG_STATUS, (32'b1 << STATUS_DONE) | (32'b1 << STATUS_FAULT));
      reg_write(REG_LANE_ENABLE, 32'h0);
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (lanes[lane]) reg_write(REG_LANE_FLAGS + 16'(4 * lane), 32'h3F);
      end
      progress($sformatf("%s sweep %0d: phase %0d, lanes 0x%02h, dwell %0d, %0d idle APB cycles before START%s: %0d STATUS reads to DONE",
                         status_kind(kind), sweep, phase, lanes, dwell, idle_cycles,
                         kind == 1 ? $sformatf(", ABORT after read %0d", abort_after) :
                         kind == 2 ? $sformatf(", lane %0d rx reset %0.0f ns after its phase_load", reset_lane, reset_delay) : "",
                         status_reads));
    endtask

    static function bit commanded(input logic [7:0] lanes, input int first_loads [N_LANES]);
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (lanes[lane] && load_count[lane] == first_loads[lane]) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Phase commands against TIMEOUT, on a near lane and a far lane whose
    // signals pass the extra register stage, in one-phase sweeps. TIMEOUT
    // steps from 8 to 30 core cycles, twice, and then the values where the
    // lanes were seen both to answer and to be given up run again, since the
    // clock phases move each answer by a few cycles from sweep to sweep. The
    // phase<i>_load pulses of each lane are counted 150 ns after both first
    // pulses, by when any second command and any missed-start window end are
    // over (the deskew lasts at most two TIMEOUTs and two answers, about
    // 50 ns), and LANE_FLAGS is read then. A core reset then cuts the sweep,
    // whose fit would take most of the run.
    //
    // A second command goes only after a give-up by the time-out, and only to
    // the lanes not given up, so with two lanes it never reaches both: two
    // pulses on each lane fail at any TIMEOUT. A lane given up is still armed,
    // and with every lane given up the start tag is SETTLE_WORDS, which the
    // tags are kept far past so that both windows end at once with the
    // missed-start flag; the flag must therefore agree on the two lanes. An
    // answer crosses three synchronizer stages each way, more than 8 core
    // cycles, so at TIMEOUT 8 both lanes are given up. It takes at most 6
    // rx_clk and 6 core_clk cycles plus the controller's and the far lane's
    // register stages, about 20 core cycles, so from TIMEOUT 26 on neither is
    // given up: one pulse each and no flag. Between the two any outcome but
    // the above is allowed.
    localparam int DESKEW_FIRST_TIMEOUT = 8;
    localparam int DESKEW_LAST_TIMEOUT = 30;
    localparam int DESKEW_ANSWERED_TIMEOUT = 26;
    localparam int DESKEW_STEP_TRIALS = 2;
    localparam int DESKEW_EDGE_TRIALS = 8;
    localparam real DESKEW_QUIET_NS = 150.0;
    localparam logic [15:0] DESKEW_TAG = 16'h4000;

    static int deskew_pair [2];
    static int deskew_answered_lowest;
    static int deskew_given_up_highest;
    static int deskew_outcomes [4];

    static task errors_deskew_timeouts();
      int first;
      int last;
      progress("TIMEOUT stepped across the phase answers");
      deskew_pair[0] = $urandom_range(4, 0);
      deskew_pair[1] = $urandom_range(7, 5);
      foreach (deskew_pair[i]) begin
        set_rx_ppm(deskew_pair[i], real'($urandom_range(200, 0)) - 100.0);
        progress($sformatf("lane %0d: rx period %0.6f ns", deskew_pair[i], rx_period[deskew_pair[i]]));
      end
      reg_write(REG_LANE_ENABLE, 32'h0);
      deskew_answered_lowest = DESKEW_LAST_TIMEOUT + 1;
      deskew_given_up_highest = DESKEW_FIRST_TIMEOUT - 1;

      for (int timeout = DESKEW_FIRST_TIMEOUT; timeout <= DESKEW_LAST_TIMEOUT; timeout++) begin
        deskew_timeout(timeout, DESKEW_STEP_TRIALS);
      end

      // Run the edge between answers and give-ups again
      first = deskew_answered_lowest - 1 < DESKEW_FIRST_TIMEOUT ? DESKEW_FIRST_TIMEOUT : deskew_answered_lowest - 1;
      last = deskew_given_up_highest + 1 > DESKEW_LAST_TIMEOUT ? DESKEW_LAST_TIMEOUT : deskew_given_up_highest + 1;
      progress($sformatf("both lanes answered from TIMEOUT %0d, a lane was given up up to %0d: TIMEOUT %0d to %0d again",
                         deskew_answered_lowest, deskew_given_up_highest, first, last));
      if (first > last) report_error("the step found no TIMEOUT between give-ups and answers");
      for (int timeout = first; timeout <= last; timeout++) begin
        deskew_timeout(timeout, DESKEW_EDGE_TRIALS);
      end
      foreach (deskew_pair[i]) set_rx_ppm(deskew_pair[i], 0.0);
    endtask

    // Run trials sweeps at one TIMEOUT and report their outcomes.
    static task deskew_timeout(input int timeout, input int trials);
      int outcome;
      for (int k = 0; k < 4; k++) deskew_outcomes[k] = 0;
      for (int trial = 0; trial < trials; trial++) begin
        deskew_trial(timeout, (3 * timeout + trial) % 32, outcome);
        deskew_outcomes[outcome]++;
        if (outcome == 0 && timeout < deskew_answered_lowest) deskew_answered_lowest = timeout;
        if ((outcome == 1 || outcome == 2) && timeout > deskew_given_up_highest) deskew_given_up_highest = timeout;
      end
      progress($sformatf("TIMEOUT %0d, lanes %0d and %0d, %0d sweeps: both answered %0d, one lane given up %0d, both given up %0d, not allowed %0d",
                         timeout, deskew_pair[0], deskew_pair[1], trials, deskew_outcomes[0], deskew_outcomes[1], deskew_outcomes[2],
                         deskew_outcomes[3]));
    endtask

    static task deskew_trial(input int timeout, input int phase, output int outcome);
      int first_loads [2];
      int pulses [2];
      logic [31:0] flags [2];
      logic [31:0] rdata;
      logic error;
      bit completed;
      realtime give_up;
      foreach (deskew_pair[i]) begin
        tag_shift[deskew_pair[i]] += DESKEW_TAG + 16'(deskew_pair[i] % 3) - tag_of(deskew_pair[i], lane_slot[deskew_pair[i]]);
        first_loads[i] = load_count[deskew_pair[i]];
      end
      #(real'($urandom_range(2000, 0)) / 100.0);

      // Start one phase
      reg_write(REG_PHASE_RANGE, 32'((phase << 8) | phase));
      reg_write(REG_DWELL_WORDS, 32'd100);
      reg_write(REG_SETTLE_WORDS, 32'd64);
      reg_write(REG_TIMEOUT, 32'(timeout));
      reg_write(REG_LANE_ENABLE, 32'((8'h01 << deskew_pair[0]) | (8'h01 << deskew_pair[1])));
      reg_write(REG_CTRL, 32'b1 << CTRL_START);

      // Wait for both first commands, then for any second one
      give_up = $realtime + 2000.0;
      while ((load_count[deskew_pair[0]] == first_loads[0] || load_count[deskew_pair[1]] == first_loads[1]) && $realtime < give_up) #(1.0);
      #(DESKEW_QUIET_NS);

      // Count pulses and read the flags
      foreach (deskew_pair[i]) begin
        pulses[i] = load_count[deskew_pair[i]] - first_loads[i];
        reg_read(REG_LANE_FLAGS + 16'(4 * deskew_pair[i]), flags[i]);
      end

      // Cut the sweep, and stop the lanes' clocks before the bank clear ends
      pulse_core_reset();
      for (int attempt = 0; attempt < 40; attempt++) begin
        apb_access(1'b1, REG_LANE_ENABLE, 32'h0, rdata, error, completed);
        if (completed && error === 1'b0) break;
      end
      wait_ready();

      // Judge the outcome
      if (pulses[0] == 1 && pulses[1] == 1) outcome = flags[0][0] ? 2 : 0;
      else if (pulses[0] + pulses[1] == 3) outcome = 1;
      else outcome = 3;
      foreach (deskew_pair[i]) begin
        if (pulses[i] < 1 || pulses[i] > 2) begin
          report_error($sformatf("TIMEOUT %0d: lane %0d took %0d phase commands", timeout, deskew_pair[i], pulses[i]));
        end
      end
      if (pulses[0] == 2 && pulses[1] == 2) begin
        report_error($sformatf("TIMEOUT %0d: lanes %0d and %0d both commanded twice, though a second command needs one given up",
                               timeout, deskew_pair[0], deskew_pair[1]));
      end
      if (flags[0][0] !== flags[1][0]) begin
        report_error($sformatf("TIMEOUT %0d: LANE_FLAGS 0x%03h and 0x%03h, the missed-start flag on one lane only", timeout, flags[0],
                               flags[1]));
      end
      if (timeout == DESKEW_FIRST_TIMEOUT && outcome != 2) begin
        report_error($sformatf("TIMEOUT %0d: %0d and %0d pulses, LANE_FLAGS 0x%03h and 0x%03h, though both lanes must be given up",
                               timeout, pulses[0], pulses[1], flags[0], flags[1]));
      end
      if (timeout >= DESKEW_ANSWERED_TIMEOUT && !(outcome == 0 && flags[0][5:0] == 0 && flags[1][5:0] == 0)) begin
        report_error($sformatf("TIMEOUT %0d: %0d and %0d pulses, LANE_FLAGS 0x%03h and 0x%03h, though both lanes answer well within it",
                               timeout, pulses[0], pulses[1], flags[0], flags[1]));
      end
    endtask

    // Run the test that the plusargs name.
    static task run();
      $display("%t run %s, seed %0d", $realtime, test_name, seed);
      check_vectors();
      if (error_count != 0) finish_run();
      set_stimulus(seed, PROFILE_EYE, 0);
      case (test_name)
        "accept": test_accept();
        "accept_long": test_accept_long();
        "collide": test_collide();
        "resets": test_resets();
        "rx_resets": test_rx_resets();
        "enables": test_enables();
        "errors": test_errors();
        "fit": test_fit();
        "apb": test_apb();
        "banks": test_banks();
        "arm": test_arm();
        "crossing": test_crossing();
        "lane": test_lane();
        default: report_error($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
