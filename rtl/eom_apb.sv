// APB3 completer

module eom_apb
  import eom_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // crossing, held towards the core
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:2] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data,
  input  logic        core_half_rst,

  input  logic        core_irq,
  output logic        irq
);

  logic        acknowledge_sync;
  logic        core_rst_sync;
  logic        half_rst;
  logic        crossing_down;
  logic        setup;
  logic        access;
  logic        launch;
  logic        waiting;
  logic        refused;

  // synchronize from the core
  eom_sync #(.WIDTH(3)) u_sync (
    .clk (clk),
    .d   ({core_irq, core_half_rst, acknowledge_toggle}),
    .q   ({irq, core_rst_sync, acknowledge_sync})
  );

  // Hold this half in reset while the core half is.
  always_ff @(posedge clk) begin
    half_rst <= rst | core_rst_sync;
  end

  // The synchronized core reset is used at once, so that it wins over an acknowledge that moves with it.
  assign crossing_down = half_rst | core_rst_sync;
  assign setup = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable;
  assign refused = crossing_down | address_error(apb_paddr[15:2], apb_pwrite);
  assign launch = setup & ~rst & ~waiting & ~apb_pready & ~refused;

  // addresses that end with an error
  function automatic logic address_error(input logic [15:2] addr, input logic write);
    logic [5:0] index;
    index = addr[7:2];
    if (addr[15]) begin
      return write | (addr[11:4] >= ROW_W'(ROWS));
    end else if (addr[15:13] == 3'b001) begin
      return write;
    end else if (addr[15:8] != 8'h00) begin
      return 1'b1;
    end else if (index == 6'h00) begin
      return write;
    end else if (index <= 6'h0C) begin
      return 1'b0;
    end else if ((index[5:3] == 3'b010) | (index == 6'h18)) begin
      return 1'b0;
    end else if (index[5:3] == 3'b100) begin
      return write;
    end else begin
      return 1'b1;
    end
  endfunction

  // request toggle
  always_ff @(posedge clk) begin
    if (half_rst) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Hold the request until the acknowledge.
  always_ff @(posedge clk) begin
    if (launch) begin
      request_write <= apb_pwrite;
      request_addr <= apb_paddr[15:2];
      request_wdata <= apb_pwdata;
    end
  end

  // An access phase with no transfer behind it had its setup phase in reset, so it ends with an error.
  always_ff @(posedge clk) begin
    if (apb_pready | (rst & ~access)) begin
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (access & (~waiting | crossing_down)) begin
      waiting <= 1'b0;
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
    end else if (setup & refused) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
    end else if (launch) begin
      waiting <= 1'b1;
    end else if (waiting & (acknowledge_sync == request_toggle)) begin
      waiting <= 1'b0;
      apb_pready <= 1'b1;
      apb_prdata <= request_write ? 32'h0 : response_data;
    end
  end

endmodule
