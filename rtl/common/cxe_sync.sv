// Two-flop synchronizer for a level from another clock domain.
module cxe_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
