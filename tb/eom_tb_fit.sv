// elara-EOM fitter and fusion reference

package eom_tb_fit;

  timeunit 1ns;
  timeprecision 1ps;

  import eom_pkg::*;
  import eom_tb_pkg::*;

  localparam int LEVELS = 4;
  localparam int EYES = 3;
  localparam int TARGETS = 4;
  localparam longint COUNT_MASK = 64'hFFFF_FFFF;

  localparam int MIN_TAIL = 16;
  localparam int MIN_POINTS = 2;
  localparam int LOG_FRAC = 8;
  localparam int LOG_INDEX_BITS = 7;
  localparam int LOG_SIZE = 1 << LOG_INDEX_BITS;
  localparam int QINV_STEP_BITS = 4;
  localparam int QINV_FIRST = 16;
  localparam int QINV_SIZE = 448;
  localparam int Q_FRAC = 10;
  localparam int SLOPE_FRAC = 8;
  localparam longint SLOPE_LIMIT = 64'd1 << 17;
  localparam longint INTERCEPT_LIMIT = 64'd1 << 28;
  localparam int DIVIDER_BITS = 28;
  localparam int TAIL_SHIFT = Q_FRAC + SLOPE_FRAC - 5;
  localparam int TAIL_SIZE = 320;
  localparam int EXP_INDEX_BITS = 6;
  localparam int EXP_SIZE = 1 << EXP_INDEX_BITS;
  localparam longint TERM_ONE = 64'd1 << 16;
  localparam longint TERM_SATURATED = 64'd1 << 17;
  localparam int VOLTAGE_BITS = 10;
  localparam int MAC_WIDTH = 37;
  localparam int MAC_A_WIDTH = 30;
  localparam int MAC_B_WIDTH = 16;
  localparam logic [15:0] TARGET_RESET [TARGETS] = '{16'h13EE, 16'h1DE6, 16'h27DD, 16'h31D4};
  localparam real SQRT2 = 1.4142135623730951;
  localparam real SQRT_PI = 1.7724538509055159;

  typedef longint counts_t [N_PATTERNS][N_BINS];

  // The reference is a class of static functions, which the simulator
  // compiles once each instead of expanding them at every call.
  class fit_model;

    static int log_table [LOG_SIZE];
    static int qinv_table [QINV_SIZE];
    static int tail_table [TAIL_SIZE];
    static int exp_table [EXP_SIZE];
    static bit tables_ready;
    static int bound_errors;

    // Tables

    // erfc by its power series near zero and by its continued fraction (Lentz)
    // further out; both are good to about 1e-15, far inside the margin that the
    // fitter model keeps from every rounding tie.
    static function real erfc(input real x);
      real z;
      real sum;
      real term;
      real f;
      real c;
      real d;
      real delta;
      z = x < 0.0 ? -x : x;
      if (z < 2.0) begin
        sum = z;
        term = z;
        for (int n = 1; n < 200; n++) begin
          term = -term * z * z / real'(n);
          sum += term / real'(2 * n + 1);
          if ((term < 0.0 ? -term : term) < 1.0e-18) break;
        end
        return x < 0.0 ? 1.0 + 2.0 / SQRT_PI * sum : 1.0 - 2.0 / SQRT_PI * sum;
      end
      f = z;
      c = z;
      d = 0.0;
      for (int n = 1; n < 500; n++) begin
        d = z + (real'(n) / 2.0) * d;
        d = 1.0 / d;
        c = z + (real'(n) / 2.0) / c;
        delta = c * d;
        f = f * delta;
        if ((delta - 1.0 < 0.0 ? 1.0 - delta : delta - 1.0) < 1.0e-16) break;
      end
      return x < 0.0 ? 2.0 - $exp(-z * z) / SQRT_PI / f : $exp(-z * z) / SQRT_PI / f;
    endfunction

    static function real qfunc(input real x);
      return 0.5 * erfc(x / SQRT2);
    endfunction

    static function real qinv(input real p);
      real low;
      real high;
      real middle;
      low = -40.0;
      high = 40.0;
      for (int i = 0; i < 200; i++) begin
        middle = 0.5 * (low + high);
        if (qfunc(middle) > p) low = middle;
        else high = middle;
      end
      return 0.5 * (low + high);
    endfunction

    static function real log2r(input real x);
      return $ln(x) / $ln(2.0);
    endfunction

    static function int round_entry(input real value);
      return int'($floor(value + 0.5));
    endfunction

    static function void build_tables();
      real step;
      if (tables_ready) return;
      for (int m = 0; m < LOG_SIZE; m++) begin
        log_table[m] = round_entry(real'(1 << LOG_FRAC) * log2r(1.0 + real'(m) / real'(LOG_SIZE)));
      end
      step = real'(1 << QINV_STEP_BITS);
      for (int i = 0; i < QINV_SIZE; i++) begin
        qinv_table[i] = i < QINV_FIRST ? 0 : round_entry(real'(1 << Q_FRAC) * qinv($pow(2.0, -(real'(i) + 0.5) / step)));
      end
      step = real'(1 << (Q_FRAC + SLOPE_FRAC - TAIL_SHIFT));
      for (int i = 0; i < TAIL_SIZE; i++) begin
        tail_table[i] = round_entry(-real'(1 << LOG_FRAC) * log2r(qfunc((real'(i) + 0.5) / step)));
      end
      for (int j = 0; j < EXP_SIZE; j++) begin
        exp_table[j] = round_entry(real'(TERM_ONE) * $pow(2.0, real'(j) / real'(EXP_SIZE)));
      end
      tables_ready = 1'b1;
    endfunction

    static function logic [15:0] ber_target_reset(input int k);
      return TARGET_RESET[k];
    endfunction

    // Arithmetic steps

    static function void bound(input bit ok, input string what);
      if (!ok) begin
        bound_errors++;
        report_error($sformatf("fitter reference: %s out of its bound", what));
      end
    endfunction

    static function longint mac(input longint value);
      bound(value >= -(64'sd1 <<< (MAC_WIDTH - 1)) && value < (64'sd1 <<< (MAC_WIDTH - 1)), "accumulator");
      return value;
    endfunction

    static function int bit_length(input longint x);
      int n = 0;
      while (x != 0) begin
        x = x >> 1;
        n++;
      end
      return n;
    endfunction

    static function longint log2_count(input longint value);
      longint x;
      int exponent;
      longint mantissa;
      x = value & COUNT_MASK;
      if (x == 0) return 0;
      exponent = bit_length(x) - 1;
      mantissa = ((x << LOG_INDEX_BITS) >> exponent) & (LOG_SIZE - 1);
      return (longint'(exponent) << LOG_FRAC) + log_table[mantissa];
    endfunction

    static function longint boundary_voltage(input int b);
      return 4 * ((256 * b + N_BINS - 1) / N_BINS) - 2;
    endfunction

    static function longint truncated_divide(input longint numerator, input longint divisor);
      longint quotient;
      quotient = (numerator < 0 ? -numerator : numerator) / divisor;
      bound(quotient < (64'sd1 <<< DIVIDER_BITS), "quotient");
      return numerator < 0 ? -quotient : quotient;
    endfunction

    // One tail's least-squares line; ok is 0 when it can't be fitted.
    static function void fit_tail(input longint counts [N_BINS], input longint total, input bit upper,
                                  output bit ok, output longint slope, output longint intercept);
      longint lg_total;
      longint prefix;
      longint tail;
      longint level;
      longint x;
      longint q;
      int index;
      int k;
      longint sum_x;
      longint sum_q;
      longint sum_xx;
      longint sum_xq;
      longint denominator;
      longint numerator;
      longint offset;
      lg_total = log2_count(total);
      prefix = 0;
      k = 0;
      sum_x = 0;
      sum_q = 0;
      sum_xx = 0;
      sum_xq = 0;
      for (int b = 0; b < N_BINS; b++) begin
        if (b >= 1) begin
          tail = upper ? ((total - prefix) & COUNT_MASK) : prefix;
          if (tail >= MIN_TAIL && 2 * tail <= total) begin
            level = lg_total - log2_count(tail);
            bound(level >= (64'sd1 <<< LOG_FRAC), "tail level");
            index = int'(level >>> (LOG_FRAC - QINV_STEP_BITS));
            bound(index >= QINV_FIRST && index < QINV_SIZE, "inverse-Q index");
            x = boundary_voltage(b);
            q = qinv_table[index];
            k++;
            sum_x += x;
            sum_q += q;
            sum_xx += x * x;
            sum_xq += x * q;
          end
        end
        prefix = (prefix + counts[b]) & COUNT_MASK;
      end
      ok = 1'b0;
      slope = 0;
      intercept = 0;
      if (k < MIN_POINTS) return;
      void'(mac(sum_xx));
      void'(mac(sum_xq));
      bound(sum_x < (64'sd1 <<< MAC_B_WIDTH) && sum_xq < (64'sd1 <<< (MAC_A_WIDTH - 1)), "multiplier operand");
      denominator = mac(mac(k * sum_xx) - mac(sum_x * sum_x));
      numerator = mac(mac(k * sum_xq) - mac(sum_x * sum_q));
      slope = truncated_divide(numerator <<< SLOPE_FRAC, denominator);
      bound((slope < 0 ? -slope : slope) < SLOPE_LIMIT, "slope");
      if ((upper && slope <= 0) || (!upper && slope >= 0)) return;
      offset = mac((sum_q <<< SLOPE_FRAC) - mac(slope * sum_x));
      intercept = truncated_divide(offset, k);
      bound((intercept < 0 ? -intercept : intercept) < INTERCEPT_LIMIT, "intercept");
      ok = 1'b1;
    endfunction

    // Fusion

    typedef struct {
      int count;
      longint slope [LEVELS];
      longint intercept [LEVELS];
      longint weight [LEVELS];
    } side_t;

    static function longint term(input longint slope, input longint intercept, input longint weight,
                                 input longint target, input longint voltage);
      longint q_scaled;
      longint index;
      longint exponent;
      longint shift;
      longint fraction;
      q_scaled = slope * voltage + intercept;
      index = q_scaled >>> TAIL_SHIFT;
      if (index < 0) index = 0;
      if (index >= TAIL_SIZE) return 0;
      exponent = target + weight - tail_table[index];
      if (exponent >= (64'sd1 <<< LOG_FRAC)) return TERM_SATURATED;
      shift = -(exponent >>> LOG_FRAC);
      if (shift > 16) return 0;
      fraction = (exponent & ((64'sd1 <<< LOG_FRAC) - 1)) >>> (LOG_FRAC - EXP_INDEX_BITS);
      return longint'(exp_table[fraction]) >>> shift;
    endfunction

    static function bit meets_target(input side_t side, input longint target, input longint voltage);
      longint sum = 0;
      for (int i = 0; i < side.count; i++) begin
        sum += term(side.slope[i], side.intercept[i], side.weight[i], target, voltage);
      end
      return sum <= TERM_ONE;
    endfunction

    static function longint contour(input side_t side, input longint target, input bit upper);
      longint result;
      longint trial;
      result = upper ? 0 : (64'sd1 <<< VOLTAGE_BITS) - 1;
      for (int b = VOLTAGE_BITS - 1; b >= 0; b--) begin
        trial = upper ? (result | (64'sd1 <<< b)) : (result & ~(64'sd1 <<< b));
        if (meets_target(side, target, trial)) result = trial;
      end
      return result;
    endfunction

    // Result row of one lane from its 16 x N_BINS counts.
    static function logic [RESULT_ROW_W-1:0] fit_counts(input counts_t histogram, input logic [5:0] flags,
                                                        input logic [15:0] targets [TARGETS]);
      logic [RESULT_ROW_W-1:0] row;
      longint lane_total;
      longint lg_lane;
      longint total;
      longint weight;
      bit fit_fail;
      bit has_line [N_PATTERNS][2];
      longint line_slope [N_PATTERNS][2];
      longint line_intercept [N_PATTERNS][2];
      longint line_weight [N_PATTERNS][2];
      bit ok;
      longint slope;
      longint intercept;
      side_t lower_side;
      side_t upper_side;
      int pattern;
      int field;

      build_tables();
      lane_total = 0;
      for (int p = 0; p < N_PATTERNS; p++) begin
        for (int b = 0; b < N_BINS; b++) lane_total += histogram[p][b];
      end
      lane_total &= COUNT_MASK;
      lg_lane = log2_count(lane_total);
      fit_fail = 1'b0;
      for (int level = 0; level < LEVELS; level++) begin
        for (int previous = 0; previous < LEVELS; previous++) begin
          pattern = 4 * previous + level;
          total = 0;
          for (int b = 0; b < N_BINS; b++) total += histogram[pattern][b];
          total &= COUNT_MASK;
          weight = log2_count(total) - lg_lane;
          for (int upper = 0; upper < 2; upper++) begin
            has_line[pattern][upper] = 1'b0;
            if ((upper == 1 && level == LEVELS - 1) || (upper == 0 && level == 0)) continue;
            fit_tail(histogram[pattern], total, upper[0], ok, slope, intercept);
            if (total != 0 && !ok) fit_fail = 1'b1;
            if (total != 0 && ok) begin
              has_line[pattern][upper] = 1'b1;
              line_slope[pattern][upper] = slope;
              line_intercept[pattern][upper] = intercept;
              line_weight[pattern][upper] = weight;
            end
          end
        end
      end

      row = '0;
      for (int eye = 0; eye < EYES; eye++) begin
        lower_side.count = 0;
        upper_side.count = 0;
        for (int p = 0; p < LEVELS; p++) begin
          pattern = 4 * p + eye;
          if (has_line[pattern][1]) begin
            lower_side.slope[lower_side.count] = line_slope[pattern][1];
            lower_side.intercept[lower_side.count] = line_intercept[pattern][1];
            lower_side.weight[lower_side.count] = line_weight[pattern][1];
            lower_side.count++;
          end
          pattern = 4 * p + eye + 1;
          if (has_line[pattern][0]) begin
            upper_side.slope[upper_side.count] = line_slope[pattern][0];
            upper_side.intercept[upper_side.count] = line_intercept[pattern][0];
            upper_side.weight[upper_side.count] = line_weight[pattern][0];
            upper_side.count++;
          end
        end
        for (int ber = 0; ber < TARGETS; ber++) begin
          field = (eye * TARGETS + ber) * 2;
          row[CONTOUR_W * field +: CONTOUR_W] = CONTOUR_W'(contour(lower_side, longint'(targets[ber]), 1'b0));
          row[CONTOUR_W * (field + 1) +: CONTOUR_W] = CONTOUR_W'(contour(upper_side, longint'(targets[ber]), 1'b1));
        end
      end
      row[ROW_GOOD] = (flags == 0);
      row[ROW_FLAGS +: 6] = flags;
      row[ROW_FIT_FAIL] = fit_fail;
      return row;
    endfunction

    // Result row of a lane from the scoreboard's expected histogram.
    static function logic [RESULT_ROW_W-1:0] fit_lane(input int lane, input logic [5:0] flags,
                                                      input logic [15:0] targets [TARGETS]);
      counts_t histogram;
      for (int p = 0; p < N_PATTERNS; p++) begin
        for (int b = 0; b < N_BINS; b++) begin
          histogram[p][b] = longint'(expected[lane][row_of(p, b)][b % BINS_PER_ROW]);
        end
      end
      return fit_counts(histogram, flags, targets);
    endfunction

    // Check the port against the fitter model's tables and vectors.
    static task check_fit_vectors();
      int file;
      string line;
      string word;
      int number;
      int cases;
      int checked;
      int failed;
      int vector_bins;
      int value;
      int position;
      logic [5:0] flags;
      logic [15:0] targets [TARGETS];
      logic [RESULT_ROW_W-1:0] want;
      logic [RESULT_ROW_W-1:0] got;
      counts_t histogram;
      logic [31:0] tables [1024];

      build_tables();
      for (int i = 0; i < 1024; i++) tables[i] = 'x;
      $readmemh("tests/cases/fit_tables.hex", tables);
      position = 0;
      failed = 0;
      for (int i = 0; i < LOG_SIZE; i++) if (tables[position++] !== 32'(log_table[i])) failed++;
      for (int i = 0; i < QINV_SIZE; i++) if (tables[position++] !== 32'(qinv_table[i])) failed++;
      for (int i = 0; i < TAIL_SIZE; i++) if (tables[position++] !== 32'(tail_table[i])) failed++;
      for (int i = 0; i < EXP_SIZE; i++) if (tables[position++] !== 32'(exp_table[i])) failed++;
      if (failed != 0) report_error($sformatf("fitter reference: %0d table entries differ from the fitter model", failed));

      file = $fopen("tests/cases/fit_vectors.txt", "r");
      if (file == 0) begin
        report_error("tests/cases/fit_vectors.txt can't be read");
        return;
      end
      checked = 0;
      failed = 0;
      cases = -1;
      vector_bins = -1;
      while ($fgets(line, file)) begin
        if (line.len() == 0 || line[0] == "#") continue;
        void'($sscanf(line, "%s", word));
        if (word == "n_bins") begin
          void'($sscanf(line, "n_bins %d", vector_bins));
          if (vector_bins != N_BINS) begin
            report_error($sformatf("fit_vectors.txt is for %0d vector_bins, the design has %0d", vector_bins, N_BINS));
            break;
          end
        end else if (word == "cases") begin
          void'($sscanf(line, "cases %d", cases));
        end else if (word == "flags") begin
          void'($sscanf(line, "flags %h", value));
          flags = 6'(value);
        end else if (word == "targets") begin
          void'($sscanf(line, "targets %h %h %h %h", targets[0], targets[1], targets[2], targets[3]));
        end else if (word == "pattern") begin
          void'($sscanf(line, "pattern %h", number));
          for (int b = 0; b < N_BINS; b++) begin
            position = 10 + 9 * b;
            void'($sscanf(line.substr(position, position + 7), "%h", value));
            histogram[number][b] = longint'(unsigned'(value));
          end
        end else if (word == "result") begin
          void'($sscanf(line, "result %h", want));
          got = fit_counts(histogram, flags, targets);
          checked++;
          if (got !== want) begin
            failed++;
            if (failed <= 3) begin
              report_error($sformatf("fitter reference differs on vector %0d:\n  port  %064h\n  model %064h", checked - 1, got, want));
            end
          end
        end
      end
      $fclose(file);
      if (checked == 0 || checked != cases) begin
        report_error($sformatf("fit_vectors.txt: %0d of %0d cases read", checked, cases));
      end
      $display("%t fitter reference: %0d of %0d vectors match the fitter model", $realtime, checked - failed, checked);
    endtask

  endclass

endpackage
