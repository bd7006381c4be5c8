// APB crossing, core half

module eom_apb_core (
  input  logic        clk,
  input  logic        rst,

  // held request from the APB half
  input  logic        apb_rst,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:2] request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge_toggle,
  output logic        half_rst,

  // accesses to the registers
  output logic        access_valid,
  output logic        access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        response_valid
);

  logic request_sync;
  logic apb_rst_sync;
  logic busy;
  logic accept;

  // synchronize from APB
  eom_sync #(.WIDTH(2)) u_sync (
    .clk (clk),
    .d   ({apb_rst, request_toggle}),
    .q   ({apb_rst_sync, request_sync})
  );

  // Hold this half in reset while the APB domain is.
  always_ff @(posedge clk) begin
    half_rst <= rst | apb_rst_sync;
  end

  // The synchronized APB reset is used at once, so that it wins over a toggle that moves with it.
  assign accept = (request_sync != acknowledge_toggle) & ~busy & ~half_rst & ~apb_rst_sync;

  always_ff @(posedge clk) begin
    if (half_rst) begin
      busy <= 1'b0;
      access_valid <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      access_valid <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (response_valid) begin
        busy <= 1'b0;
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  // capture the held request
  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

endmodule
