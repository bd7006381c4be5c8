// Lane hit forming

module eom_lane_front
  import eom_pkg::*;
(
  input  logic                  clk,
  input  logic                  word_valid,
  input  logic [4*SAMPLE_W-1:0] word_sample,
  input  logic [7:0]            word_decision,
  input  logic [1:0]            word_prior,
  input  logic [TAG_W-1:0]      word_tag,
  output logic                  hits_valid,
  output logic [4*HIT_W-1:0]    hits,
  output logic [TAG_W-1:0]      hits_tag
);

  localparam int PRODUCT_W = SAMPLE_W + BIN_W;

  logic [4*HIT_W-1:0] hits_next;

  // Form pattern and bin of each symbol
  for (genvar k = 0; k < 4; k++) begin : g_symbol
    logic [1:0]           previous;
    logic [SAMPLE_W-1:0]  offset;
    logic [PRODUCT_W-1:0] product;

    if (k == 0) begin : g_first
      assign previous = word_prior;
    end else begin : g_next
      assign previous = word_decision[2*k-1:2*k-2];
    end

    // Scale the offset-binary sample to N_BINS bins
    assign offset = word_sample[SAMPLE_W*k+SAMPLE_W-1:SAMPLE_W*k] ^ 8'h80;
    assign product = PRODUCT_W'(offset) * PRODUCT_W'(N_BINS);

    assign hits_next[HIT_W*k+HIT_W-1:HIT_W*k] = {previous, word_decision[2*k+1:2*k], product[PRODUCT_W-1:SAMPLE_W]};
  end

  // Register the hits
  always_ff @(posedge clk) begin
    hits_valid <= word_valid;
    hits <= hits_next;
    hits_tag <= word_tag;
  end

endmodule
