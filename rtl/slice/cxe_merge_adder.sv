// Merge adders shared by both tables, in one pass per record or two.
module cxe_merge_adder
  import cxe_pkg::*;
(
  input  logic                 clk,
  input  logic                 start,      // an operation is in stage A1
  input  logic [2*LANES-1:0]   lane_mode,
  input  logic [SUMS_BITS-1:0] base,
  input  logic [VALUES_BITS-1:0] addend,
  output logic [SUMS_BITS-1:0] sums
);

  generate
    if (ADDER_LANES == 4) begin : g_one_pass

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        cxe_fp32_add u_add (
          .clk    (clk),
          .mode   (lane_mode[2*lane +: 2]),
          .base   (base[FP32_BITS*lane +: FP32_BITS]),
          .addend (addend[BF16_BITS*lane +: BF16_BITS]),
          .result (sums[FP32_BITS*lane +: FP32_BITS])
        );
      end

    end else if (ADDER_LANES == 2) begin : g_two_passes

      // Lanes 2 and 3 enter two cycles after lanes 0 and 1, in the slot that the
      // issue stage leaves free after every operation of the same table.
      logic [3:0]  upper_mode [2];
      logic [63:0] upper_base [2];
      logic [31:0] upper_addend [2];
      logic [63:0] lower_result [2];
      logic [3:0]  pass_mode;
      logic [63:0] pass_base;
      logic [31:0] pass_addend;
      logic [63:0] pass_result;

      always_ff @(posedge clk) begin
        upper_mode[0] <= lane_mode[7:4];
        upper_base[0] <= base[127:64];
        upper_addend[0] <= addend[63:32];
        upper_mode[1] <= upper_mode[0];
        upper_base[1] <= upper_base[0];
        upper_addend[1] <= upper_addend[0];
        lower_result[0] <= pass_result;
        lower_result[1] <= lower_result[0];
      end

      assign pass_mode = start ? lane_mode[3:0] : upper_mode[1];
      assign pass_base = start ? base[63:0] : upper_base[1];
      assign pass_addend = start ? addend[31:0] : upper_addend[1];

      for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        cxe_fp32_add u_add (
          .clk    (clk),
          .mode   (pass_mode[2*lane +: 2]),
          .base   (pass_base[FP32_BITS*lane +: FP32_BITS]),
          .addend (pass_addend[BF16_BITS*lane +: BF16_BITS]),
          .result (pass_result[FP32_BITS*lane +: FP32_BITS])
        );
      end

      assign sums = {pass_result, lower_result[1]};

    end else begin : g_unsupported_adder_lanes

      // Only 2 and 4 adder lanes are supported; any other value stops elaboration here.
      cxe_adder_lanes_must_be_2_or_4 u_unsupported ();

    end
  endgenerate

endmodule
