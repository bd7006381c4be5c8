// Result table macro simulation model

module fakeram7_256x256
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 256;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   // Contents start unknown, as in silicon.
   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   // Write replaces the row; a read gives the row on the next edge.
   always @(posedge clk) begin
      if (ce_in) begin
         if (we_in) begin
            mem[addr_in] <= wd_in;
         end else begin
            rd_out <= mem[addr_in];
         end
      end
   end

endmodule
