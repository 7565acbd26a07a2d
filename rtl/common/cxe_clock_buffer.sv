// Kit buffer for a clock that leaves the block.
module cxe_clock_buffer (
  input  logic clk,
  output logic clk_out
);

  BUFx4_ASAP7_75t_R u_buffer (
    .A (clk),
    .Y (clk_out)
  );

endmodule
