// elara-EOM bench stimulus and scoreboard

package eom_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import eom_pkg::*;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] REG_LANE_ENABLE = 16'h0010;
  localparam logic [15:0] REG_PHASE_RANGE = 16'h0014;
  localparam logic [15:0] REG_DWELL_WORDS = 16'h0018;
  localparam logic [15:0] REG_SETTLE_WORDS = 16'h001C;
  localparam logic [15:0] REG_TIMEOUT = 16'h0020;
  localparam logic [15:0] REG_BER_TARGET = 16'h0024;
  localparam logic [15:0] REG_LANE_FLAGS = 16'h0040;
  localparam logic [15:0] REG_HIST_BANK = 16'h0060;
  localparam logic [15:0] REG_ROW_VALID = 16'h0080;
  localparam logic [15:0] RESULT_WINDOW = 16'h2000;
  localparam logic [15:0] HIST_WINDOW = 16'h8000;

  localparam int CTRL_START = 0;
  localparam int CTRL_ABORT = 1;
  localparam int CTRL_HOLD = 2;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_FAULT = 2;
  localparam int STATUS_CLEARING = 3;
  localparam int STATUS_HELD = 4;
  localparam int STATUS_FIT_BANK = 5;
  localparam logic [31:0] ID_VALUE = 32'h454F_4D01;

  // result row fields
  localparam int ROW_GOOD = 240;
  localparam int ROW_FLAGS = 241;
  localparam int ROW_FIT_FAIL = 247;

  // stimulus profiles
  localparam int PROFILE_EYE = 0;
  localparam int PROFILE_COLLIDE = 1;
  localparam int PROFILE_TABLE = 2;

  localparam int LEVEL_STEP = 64;
  localparam int ISI_STEP = 3;
  localparam int NOISE_SHIFT = 4;
  localparam int TABLE_SIZE = 4096;
  localparam int VECTOR_SIZE = 65536;
  localparam logic [31:0] VECTOR_MAGIC = 32'hE0A1_0001;
  localparam logic [31:0] SALT [5] = '{32'h0000_0000, 32'h68E3_1DA4, 32'hB529_7A4D, 32'h1B56_C4E9, 32'h3C6E_F372};

  typedef struct packed {
    logic valid;
    logic [1:0] prior;
    logic [7:0] decision;
    logic [31:0] sample;
  } mon_word_t;

  typedef logic [HIST_COUNT_W-1:0] hist_t [N_LANES][ROWS][BINS_PER_ROW];

  // stimulus state
  int stim_profile;
  int stim_gap;
  int table_entries;
  int unsigned table_count [TABLE_SIZE];
  mon_word_t table_word [TABLE_SIZE];
  longint table_base [N_LANES];
  int table_cursor [N_LANES];
  longint table_cursor_offset [N_LANES];
  logic [31:0] lane_key [N_LANES][5];

  // expected histograms
  hist_t expected;

  // lane streams
  localparam int LOAD_DEPTH = 256;
  bit clocks_ready;
  bit checks_on;
  real rx_period [N_LANES];
  realtime rx_first_edge [N_LANES];
  bit rx_stopped [N_LANES];
  longint lane_slot [N_LANES];
  logic [15:0] first_tag [N_LANES];
  logic [15:0] tag_shift [N_LANES];
  int load_count [N_LANES];
  longint load_slot [N_LANES][LOAD_DEPTH];
  logic [15:0] load_tag [N_LANES][LOAD_DEPTH];
  logic [4:0] load_code [N_LANES][LOAD_DEPTH];
  realtime load_time [N_LANES][LOAD_DEPTH];

  // Held tags. While tag_held is set a lane's words all carry held_tag, and
  // with jump_pending set the lane moves its held tag to jump_tag on the word
  // after its next phase_load.
  bit tag_held [N_LANES];
  logic [15:0] held_tag [N_LANES];
  bit jump_pending [N_LANES];
  logic [15:0] jump_tag [N_LANES];

  // Driven words of a dump. While trace_on is set, each monitor keeps the
  // words that it drives, with their slot numbers and tags, up to
  // TRACE_DEPTH a lane.
  localparam int TRACE_DEPTH = 16384;
  bit trace_on;
  int trace_count [N_LANES];
  longint trace_first_slot [N_LANES];
  mon_word_t trace_word [N_LANES][TRACE_DEPTH];
  logic [15:0] trace_tag [N_LANES][TRACE_DEPTH];

  // run options and clocks
  localparam real NOMINAL_RX_MHZ = 830.08;
  string test_name;
  int unsigned seed;
  real core_period;
  real apb_period;
  // +apb_ns=N: the APB clock never runs faster than N ns (the power workload
  // keeps the 5 ns that func mode signs off, histogram reads included)
  real apb_floor;
  real scan_period;
  realtime watchdog_ns;

  // resets and mirrors of the design's outputs
  logic core_rst_value;
  logic apb_rst_value;
  logic [N_LANES-1:0] rx_rst_value;
  logic irq_now;
  logic apb_pready_now;
  logic apb_pslverr_now;
  logic [N_LANES-1:0] phase_load_now;
  logic [4:0] phase_code_now [N_LANES];
  bit assertions_wanted;

  // APB requests, served by the bench module
  int apb_transfers;
  int apb_wait_cycles;
  bit apb_request;
  bit apb_request_write;
  logic [15:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  bit apb_request_back_to_back;
  int apb_request_reset_cycle;
  realtime apb_request_core_reset_at;
  bit core_reset_busy;
  logic [31:0] apb_reply_rdata;
  logic apb_reply_error;
  bit apb_reply_completed;

  // errors
  int error_count;
  int error_limit = 20;

  function automatic void report_error(input string message);
    error_count++;
    $display("%t ERROR %s", $realtime, message);
  endfunction

  // Give a lane an offset within the specification's +-100 ppm.
  function automatic void set_rx_ppm(input int lane, input real ppm);
    rx_period[lane] = 1000.0 / (NOMINAL_RX_MHZ * (1.0 + ppm * 1.0e-6));
  endfunction

  function automatic logic [15:0] tag_of(input int lane, input longint slot);
    return first_tag[lane] + 16'(slot) + tag_shift[lane];
  endfunction

  function automatic logic [15:0] tag_now(input int lane, input longint slot);
    return tag_held[lane] ? held_tag[lane] : tag_of(lane, slot);
  endfunction

  function automatic void hold_tag(input int lane, input logic [15:0] tag);
    held_tag[lane] = tag;
    tag_held[lane] = 1'b1;
  endfunction

  // Let a held lane's tags run on from its held tag. Slot lane_slot + 1 is
  // the next one driven, whether or not the monitor has stepped in this time
  // step already.
  function automatic void release_tag(input int lane);
    tag_shift[lane] += held_tag[lane] + 16'd1 - tag_of(lane, lane_slot[lane] + 1);
    tag_held[lane] = 1'b0;
  endfunction

  // Put a lane's tags back level with a reference lane's, as after power-up.
  function automatic void align_tag(input int lane, input int reference);
    tag_shift[lane] += tag_of(reference, lane_slot[reference]) + 16'(lane % 3) - 16'(reference % 3) - tag_of(lane, lane_slot[lane]);
  endfunction

  function automatic void record_load(input int lane, input longint slot, input logic [15:0] tag, input logic [4:0] code);
    int index;
    index = load_count[lane] % LOAD_DEPTH;
    load_slot[lane][index] = slot;
    load_tag[lane][index] = tag;
    load_code[lane][index] = code;
    load_time[lane][index] = $realtime;
    load_count[lane]++;
  endfunction

  function automatic void trace_slot(input int lane, input longint slot, input mon_word_t word, input logic [15:0] tag);
    if (!trace_on || trace_count[lane] >= TRACE_DEPTH) return;
    if (trace_count[lane] == 0) trace_first_slot[lane] = slot;
    trace_word[lane][trace_count[lane]] = word;
    trace_tag[lane][trace_count[lane]] = tag;
    trace_count[lane]++;
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic void set_stimulus(input int unsigned seed, input int profile, input int gap);
    stim_profile = profile;
    stim_gap = gap;
    for (int lane = 0; lane < N_LANES; lane++) begin
      table_base[lane] = 0;
      table_cursor[lane] = 0;
      table_cursor_offset[lane] = 0;
      for (int j = 0; j < 5; j++) begin
        lane_key[lane][j] = mix32(((seed << 3) | lane) ^ SALT[j]);
      end
    end
  endfunction

  function automatic void set_table_base(input int lane, input longint slot);
    table_base[lane] = slot;
    table_cursor[lane] = 0;
    table_cursor_offset[lane] = 0;
  endfunction

  function automatic longint table_length();
    longint total = 0;
    for (int e = 0; e < table_entries; e++) begin
      total += table_count[e];
    end
    return total;
  endfunction

  function automatic logic [7:0] byte_of(input logic [31:0] value, input int k);
    return value[8*k +: 8];
  endfunction

  function automatic mon_word_t hashed_word(input int lane, input longint slot);
    mon_word_t word;
    logic [31:0] hash [5];
    int previous;
    int decision;
    int noise;
    int value;
    for (int j = 0; j < 5; j++) begin
      hash[j] = mix32(lane_key[lane][j] ^ slot[31:0]);
    end
    word.valid = (int'(byte_of(hash[0], 3)) >= stim_gap);
    if (stim_profile == PROFILE_COLLIDE) begin
      decision = int'(hash[0][1:0]);
      value = decision * LEVEL_STEP - 96 + int'(byte_of(hash[1], 0) >> 4) - 8;
      word.prior = 2'(decision);
      word.decision = 8'(decision * 8'h55);
      word.sample = {4{8'(value)}};
      return word;
    end
    word.prior = hash[0][1:0];
    word.decision = hash[0][9:2];
    previous = int'(word.prior);
    for (int k = 0; k < 4; k++) begin
      decision = int'(word.decision[2*k +: 2]);
      noise = int'(byte_of(hash[1], k)) + int'(byte_of(hash[2], k)) + int'(byte_of(hash[3], k)) + int'(byte_of(hash[4], k)) - 510;
      noise = noise >>> NOISE_SHIFT;
      value = decision * LEVEL_STEP - 96 + ISI_STEP * (previous - decision) + noise;
      if (value > 127) value = 127;
      if (value < -128) value = -128;
      word.sample[8*k +: 8] = 8'(value);
      previous = decision;
    end
    return word;
  endfunction

  // Look the table up from a cursor kept per lane, because the bench walks each
  // lane's slots in order and a search from the start would be quadratic.
  function automatic mon_word_t word_at(input int lane, input longint slot);
    longint offset;
    if (stim_profile == PROFILE_TABLE) begin
      offset = slot - table_base[lane];
      if (offset >= 0) begin
        if (offset < table_cursor_offset[lane]) begin
          table_cursor[lane] = 0;
          table_cursor_offset[lane] = 0;
        end
        while (table_cursor[lane] < table_entries && offset >= table_cursor_offset[lane] + table_count[table_cursor[lane]]) begin
          table_cursor_offset[lane] += table_count[table_cursor[lane]];
          table_cursor[lane]++;
        end
        if (table_cursor[lane] < table_entries) begin
          return table_word[table_cursor[lane]];
        end
      end
    end
    return hashed_word(lane, slot);
  endfunction

  // Read a run-length coded word table of the histogram model. Entries that
  // the file leaves out keep all ones, which no entry can hold, since bits
  // 47:43 are always zero.
  function automatic void load_table(input string path);
    logic [63:0] raw [TABLE_SIZE];
    for (int e = 0; e < TABLE_SIZE; e++) raw[e] = '1;
    $readmemh(path, raw);
    table_entries = 0;
    while (table_entries < TABLE_SIZE && raw[table_entries] !== '1) begin
      table_count[table_entries] = int'(raw[table_entries][63:48]);
      table_word[table_entries] = raw[table_entries][42:0];
      table_entries++;
    end
    if (table_entries == 0) report_error($sformatf("%s is missing or empty", path));
  endfunction

  // Smallest sample, as a two's-complement byte, that falls in a bin.
  function automatic int bin_sample(input int bin);
    return ((bin * 256 + N_BINS - 1) / N_BINS) ^ 8'h80;
  endfunction

  function automatic int row_of(input int pattern, input int bin);
    return pattern * N_BINS / BINS_PER_ROW + bin / BINS_PER_ROW;
  endfunction

  function automatic void add_hits(input int lane, input mon_word_t word, input longint times);
    int previous;
    int decision;
    int bin;
    int pattern;
    int row;
    if (!word.valid) return;
    previous = int'(word.prior);
    for (int k = 0; k < 4; k++) begin
      decision = int'(word.decision[2*k +: 2]);
      bin = (int'(word.sample[8*k +: 8] ^ 8'h80) * N_BINS) >> 8;
      pattern = 4 * previous + decision;
      row = row_of(pattern, bin);
      expected[lane][row][bin % BINS_PER_ROW] += HIST_COUNT_W'(times);
      previous = decision;
    end
  endfunction

  function automatic void clear_expected(input int lane);
    for (int row = 0; row < ROWS; row++) begin
      for (int j = 0; j < BINS_PER_ROW; j++) begin
        expected[lane][row][j] = '0;
      end
    end
  endfunction

  // Add one lane's window to the expected histogram, and return its valid words.
  function automatic longint add_window(input int lane, input longint first_slot, input longint dwell);
    longint slot;
    longint last;
    longint run;
    longint valid_words;
    mon_word_t word;
    slot = first_slot;
    last = first_slot + dwell;
    valid_words = 0;
    while (slot < last) begin
      word = word_at(lane, slot);
      run = 1;
      if (stim_profile == PROFILE_TABLE && slot >= table_base[lane] && table_cursor[lane] < table_entries) begin
        run = table_cursor_offset[lane] + table_count[table_cursor[lane]] - (slot - table_base[lane]);
        if (run > last - slot) run = last - slot;
      end
      add_hits(lane, word, run);
      if (word.valid) valid_words += run;
      slot += run;
    end
    return valid_words;
  endfunction

  function automatic longint expected_hits(input int lane);
    longint total = 0;
    for (int row = 0; row < ROWS; row++) begin
      for (int j = 0; j < BINS_PER_ROW; j++) begin
        total += expected[lane][row][j];
      end
    end
    return total;
  endfunction

  // tags
  function automatic bit tag_ahead(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return difference != 0 && !difference[15];
  endfunction

endpackage
