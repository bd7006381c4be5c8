// Register file

module eom_regs
  import eom_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               access_rst,

  // accesses from the crossing
  input  logic                               access_valid,
  input  logic                               access_write,
  input  logic [15:2]                        access_addr,
  input  logic [31:0]                        access_wdata,
  output logic                               response_valid,
  output logic [31:0]                        response_data,

  // control
  output logic                               start,
  output logic                               abort,
  output logic                               hold,
  output logic [N_LANES-1:0]                 lane_enable,
  output logic [PHASE_W-1:0]                 phase_first,
  output logic [PHASE_W-1:0]                 phase_last,
  output logic [DWELL_W-1:0]                 dwell_words,
  output logic [TAG_W-1:0]                   settle_words,
  output logic [TIMEOUT_W-1:0]               timeout,
  output logic [63:0]                        ber_target,

  // status
  input  logic                               busy,
  input  logic                               done_set,
  input  logic                               fault_set,
  input  logic                               clearing,
  input  logic                               held,
  input  logic                               fit_bank,
  input  logic [PHASE_W-1:0]                 phase,
  input  logic [N_LANES*LANE_FLAGS_W-1:0]    lane_flags_set,
  input  logic [N_LANES-1:0]                 rx_reset,
  output logic                               irq,

  // result table
  input  logic                               result_write,
  input  logic [ROW_W-1:0]                   result_row,
  output logic                               result_read,
  output logic [ROW_W-1:0]                   result_read_row,
  input  logic                               result_read_taken,
  input  logic [RESULT_ROW_W-1:0]            result_read_data,

  // histogram banks
  output logic                               hist_read,
  output logic [2:0]                         hist_read_lane,
  output logic                               hist_read_bank,
  output logic [ROW_W-1:0]                   hist_read_row,
  input  logic                               hist_read_taken,
  input  logic                               hist_read_valid,
  input  logic [HIST_ROW_W-1:0]              hist_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h454F_4D01;

  // BER_TARGET<k> resets, -log2 of 1e-6, 1e-9, 1e-12 and 1e-15 in unsigned 8.8
  localparam logic [63:0] BER_TARGET_RESET = {16'h31D4, 16'h27DD, 16'h1DE6, 16'h13EE};

  typedef enum logic [1:0] {
    READY,
    RESULT_WAIT,
    RESULT_DATA,
    HIST_WAIT
  } read_state_t;

  read_state_t read_state;

  logic                              done;
  logic                              fault;
  logic [2:1]                        irq_enable;
  logic [N_LANES*LANE_FLAGS_W-1:0]   lane_flags;
  logic                              hist_bank;
  logic [255:0]                      row_valid;
  logic [RESULT_ROW_W-1:0]           result_hold;
  logic [HIST_ROW_W-1:0]             hist_hold;

  logic                              register_space;
  logic                              result_space;
  logic                              hist_space;
  logic [5:0]                        register_index;
  logic [2:0]                        result_word;
  logic [1:0]                        hist_word;
  logic                              write_now;
  logic                              read_now;
  logic [31:0]                       register_data;

  // decode
  assign register_space = access_addr[15:8] == 8'h00;
  assign result_space = access_addr[15:13] == 3'b001;
  assign hist_space = access_addr[15];
  assign register_index = access_addr[7:2];
  assign result_word = access_addr[4:2];
  assign hist_word = access_addr[3:2];
  assign write_now = access_valid & access_write & register_space;
  assign read_now = access_valid & ~access_write;

  // control register writes
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      abort <= 1'b0;
      hold <= 1'b0;
      irq_enable <= '0;
      lane_enable <= '1;
      phase_first <= '0;
      phase_last <= '1;
      dwell_words <= DWELL_W'(32'h1_0000);
      settle_words <= TAG_W'(64);
      timeout <= TIMEOUT_W'(1024);
      ber_target <= BER_TARGET_RESET;
      hist_bank <= 1'b0;
    end else begin
      start <= 1'b0;
      abort <= 1'b0;
      if (write_now) begin
        case (register_index)
          6'h01: begin
            start <= access_wdata[0];
            abort <= access_wdata[1];
            hold <= access_wdata[2];
          end
          6'h03: irq_enable <= access_wdata[2:1];
          6'h04: lane_enable <= access_wdata[N_LANES-1:0];
          6'h05: begin
            phase_first <= access_wdata[4:0];
            phase_last <= access_wdata[12:8];
          end
          6'h06: dwell_words <= access_wdata[DWELL_W-1:0];
          6'h07: settle_words <= access_wdata[TAG_W-1:0];
          6'h08: timeout <= access_wdata[TIMEOUT_W-1:0];
          6'h09: ber_target[15:0] <= access_wdata[15:0];
          6'h0A: ber_target[31:16] <= access_wdata[15:0];
          6'h0B: ber_target[47:32] <= access_wdata[15:0];
          6'h0C: ber_target[63:48] <= access_wdata[15:0];
          6'h18: hist_bank <= access_wdata[0];
          default: ;
        endcase
      end
    end
  end

  // Let a new event win over a clear written in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      fault <= 1'b0;
      lane_flags <= '0;
    end else begin
      if (done_set) begin
        done <= 1'b1;
      end else if (write_now & (register_index == 6'h02) & access_wdata[1]) begin
        done <= 1'b0;
      end

      if (fault_set) begin
        fault <= 1'b1;
      end else if (write_now & (register_index == 6'h02) & access_wdata[2]) begin
        fault <= 1'b0;
      end

      for (int lane = 0; lane < N_LANES; lane++) begin
        if (write_now & (register_index == 6'(8'h10 + lane))) begin
          lane_flags[LANE_FLAGS_W*lane +: LANE_FLAGS_W] <=
            (lane_flags[LANE_FLAGS_W*lane +: LANE_FLAGS_W] & ~access_wdata[LANE_FLAGS_W-1:0])
            | lane_flags_set[LANE_FLAGS_W*lane +: LANE_FLAGS_W];
        end else begin
          lane_flags[LANE_FLAGS_W*lane +: LANE_FLAGS_W] <=
            lane_flags[LANE_FLAGS_W*lane +: LANE_FLAGS_W] | lane_flags_set[LANE_FLAGS_W*lane +: LANE_FLAGS_W];
        end
      end
    end
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= (done & irq_enable[1]) | (fault & irq_enable[2]);
    end
  end

  // result rows written
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= '0;
    end else if (result_write) begin
      row_valid[result_row] <= 1'b1;
    end
  end

  // register read
  always_comb begin
    register_data = '0;
    case (register_index)
      6'h00: register_data = ID_VALUE;
      6'h01: register_data[2] = hold;
      6'h02: begin
        register_data[0] = busy;
        register_data[1] = done;
        register_data[2] = fault;
        register_data[3] = clearing;
        register_data[4] = held;
        register_data[5] = fit_bank;
        register_data[12:8] = phase;
      end
      6'h03: register_data[2:1] = irq_enable;
      6'h04: register_data[N_LANES-1:0] = lane_enable;
      6'h05: begin
        register_data[4:0] = phase_first;
        register_data[12:8] = phase_last;
      end
      6'h06: register_data[DWELL_W-1:0] = dwell_words;
      6'h07: register_data[TAG_W-1:0] = settle_words;
      6'h08: register_data[TIMEOUT_W-1:0] = timeout;
      6'h09: register_data[15:0] = ber_target[15:0];
      6'h0A: register_data[15:0] = ber_target[31:16];
      6'h0B: register_data[15:0] = ber_target[47:32];
      6'h0C: register_data[15:0] = ber_target[63:48];
      6'h18: register_data[0] = hist_bank;
      default: begin
        if (register_index[5:3] == 3'b010) begin
          register_data[LANE_FLAGS_W-1:0] = lane_flags[LANE_FLAGS_W*register_index[2:0] +: LANE_FLAGS_W];
          register_data[8] = rx_reset[register_index[2:0]];
        end else if (register_index[5:3] == 3'b100) begin
          register_data = row_valid[32*register_index[2:0] +: 32];
        end
      end
    endcase
  end

  // Serve reads; word 0 of a window loads the holding register from the memory.
  always_ff @(posedge clk) begin
    if (access_rst) begin
      read_state <= READY;
      response_valid <= 1'b0;
      result_read <= 1'b0;
      hist_read <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      case (read_state)
        READY: begin
          if (access_valid & access_write) begin
            response_data <= '0;
            response_valid <= 1'b1;
          end else if (read_now & result_space & (result_word == '0)) begin
            result_read <= 1'b1;
            result_read_row <= access_addr[12:5];
            read_state <= RESULT_WAIT;
          end else if (read_now & result_space) begin
            response_data <= result_hold[32*result_word +: 32];
            response_valid <= 1'b1;
          end else if (read_now & hist_space & (hist_word == '0)) begin
            hist_read <= 1'b1;
            hist_read_lane <= access_addr[14:12];
            hist_read_bank <= hist_bank;
            hist_read_row <= access_addr[11:4];
            read_state <= HIST_WAIT;
          end else if (read_now & hist_space) begin
            response_data <= hist_hold[32*hist_word +: 32];
            response_valid <= 1'b1;
          end else if (read_now) begin
            response_data <= register_data;
            response_valid <= 1'b1;
          end
        end

        RESULT_WAIT: begin
          if (result_read_taken) begin
            result_read <= 1'b0;
            read_state <= RESULT_DATA;
          end
        end

        RESULT_DATA: begin
          result_hold <= result_read_data;
          response_data <= result_read_data[31:0];
          response_valid <= 1'b1;
          read_state <= READY;
        end

        HIST_WAIT: begin
          if (hist_read_taken) begin
            hist_read <= 1'b0;
          end
          if (hist_read_valid) begin
            hist_read <= 1'b0;
            hist_hold <= hist_read_data;
            response_data <= hist_read_data[31:0];
            response_valid <= 1'b1;
            read_state <= READY;
          end
        end

        default: begin
          read_state <= READY;
        end
      endcase
    end
  end

endmodule
