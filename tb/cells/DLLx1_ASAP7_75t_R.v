// Latch of the kit for simulation, transparent while CLK is low, without the timing checks.
module DLLx1_ASAP7_75t_R (
  output reg Q,
  input      D,
  input      CLK
);

  always @(CLK or D) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
