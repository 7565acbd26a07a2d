// Behavioural model of the fakeram7_256x34 SRAM macro.
module fakeram7_256x34 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]    addr_in,
  input  wire [33:0]   wd_in,
  output reg  [33:0]   rd_out
);

  reg [33:0] memory [0:255];

  // A write replaces the word and returns the old one. The output holds while ce_in is 0.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
