// Spine branch with flit-out, flit-in and row lanes for two or three slices.
module cxe_branch #(
  parameter int SLICES = 3,
  parameter bit FLIT_OUT_WESTWARD = 1'b0,  // flit-out flows toward the branch's first slice
  parameter int FLIT_IN_STAGES = 0,        // flit-in lane registers between the steering and the taps
  parameter int ROW_STAGES = 0,            // row lane registers between the row taps and host-out
  parameter bit ROW_FAR_REGISTER = 1'b0,   // registers at both ends of the far row tap's hop
  parameter int FLIT_SINK_DEPTH = 5,
  parameter int ROW_SINK_DEPTH = 4,
  // A link between two taps needs as many credits as its loop has cycles to pass an item every cycle. The
  // loop is the upstream FIFO's write and the credit count, two cycles, and one more for each register.
  localparam int UP_DEPTH = 2,
  localparam int ROW_UP_DEPTH = ROW_FAR_REGISTER ? 4 : 2,
  localparam int ROW_LANES = SLICES - 1,
  localparam int ROW_ITEM_BITS = cxe_pkg::ROW_LANE_BITS - 1,
  localparam int HALF_BITS = cxe_pkg::HALF_FLIT_BITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // SLICE SIDE, FIRST SLICE AT THE WEST
  input  logic [SLICES-1:0] flit_out_valid,
  input  logic [SLICES-1:0][HALF_BITS-1:0] flit_out_data,
  output logic [SLICES-1:0] flit_out_credit,
  output logic [SLICES-1:0] flit_in_valid,
  output logic [SLICES-1:0][HALF_BITS-1:0] flit_in_data,
  input  logic [SLICES-1:0] row_valid,
  input  logic [SLICES-1:0][cxe_pkg::ROW_LANE_BITS-1:0] row_data,
  output logic [SLICES-1:0] row_credit,

  // NET-OUT MERGE SIDE
  output logic flit_lane_valid,
  output logic [HALF_BITS-1:0] flit_lane_data,
  input  logic [1:0] flit_lane_credit,

  // NET-IN STEERING SIDE
  input  logic steer_valid,
  input  logic [HALF_BITS-1:0] steer_data,
  input  logic [1:0] steer_target,

  // HOST-OUT SIDE
  output logic [ROW_LANES-1:0] row_lane_valid,
  output logic [ROW_LANES-1:0][ROW_ITEM_BITS-1:0] row_lane_data,
  input  logic [ROW_LANES-1:0] row_lane_credit
);

  // FLIT-OUT LANE
  // Position 0 is the upstream end, so its weight is 0 and the last tap's weight is SLICES - 1.
  logic [SLICES:0] chain_valid;
  logic [SLICES:0][HALF_BITS-1:0] chain_data;
  logic [SLICES:0][1:0] chain_credit;

  assign chain_valid[0] = 1'b0;
  assign chain_data[0] = '0;

  for (genvar position = 0; position < SLICES; position++) begin : g_flit_tap
    localparam int INDEX = FLIT_OUT_WESTWARD ? SLICES - 1 - position : position;
    logic up_credit;

    cxe_merge_tap #(
      .WIDTH(HALF_BITS),
      .UP_WEIGHT(position),
      .PAIRED(1'b1),
      .LOCAL_DEPTH(cxe_pkg::TAP_FLIT_CREDITS),
      .UP_DEPTH(UP_DEPTH),
      .DOWN_CREDITS((position == SLICES - 1) ? FLIT_SINK_DEPTH : UP_DEPTH),
      .DOWN_REGISTER(position == SLICES - 1)
    ) u_tap (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .local_valid(flit_out_valid[INDEX]),
      .local_data(flit_out_data[INDEX]),
      .local_credit(flit_out_credit[INDEX]),
      .up_valid(chain_valid[position]),
      .up_data(chain_data[position]),
      .up_credit(up_credit),
      .down_valid(chain_valid[position+1]),
      .down_data(chain_data[position+1]),
      .down_credit_count(chain_credit[position+1])
    );

    assign chain_credit[position] = {1'b0, up_credit};
  end

  assign flit_lane_valid = chain_valid[SLICES];
  assign flit_lane_data = chain_data[SLICES];
  assign chain_credit[SLICES] = flit_lane_credit;

  // FLIT-IN LANE
  logic [FLIT_IN_STAGES:0] stage_valid;
  logic [FLIT_IN_STAGES:0][HALF_BITS-1:0] stage_data;
  logic [FLIT_IN_STAGES:0][1:0] stage_target;

  assign stage_valid[0] = steer_valid;
  assign stage_data[0] = steer_data;
  assign stage_target[0] = steer_target;

  for (genvar stage = 0; stage < FLIT_IN_STAGES; stage++) begin : g_flit_in_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[stage+1] <= 1'b0;
      end else begin
        stage_valid[stage+1] <= stage_valid[stage];
      end
    end

    always_ff @(posedge clk) begin
      stage_data[stage+1] <= stage_data[stage];
      stage_target[stage+1] <= stage_target[stage];
    end
  end

  for (genvar index = 0; index < SLICES; index++) begin : g_flit_in_tap
    assign flit_in_valid[index] = stage_valid[FLIT_IN_STAGES] && (stage_target[FLIT_IN_STAGES] == 2'(index));
    assign flit_in_data[index] = stage_data[FLIT_IN_STAGES];
  end

  // ROW LANES
  // The two-row lane is two one-row lanes: the first and last slices share one, the middle slice has the other.
  logic [SLICES-1:0][ROW_ITEM_BITS-1:0] row_item;

  for (genvar index = 0; index < SLICES; index++) begin : g_row_item
    assign row_item[index] = row_data[index][ROW_ITEM_BITS-1:0];
  end

  logic [ROW_LANES-1:0] tap_row_valid;
  logic [ROW_LANES-1:0][ROW_ITEM_BITS-1:0] tap_row_data;
  logic [ROW_LANES-1:0] tap_row_credit;
  logic far_row_valid;
  logic [ROW_ITEM_BITS-1:0] far_row_data;
  logic far_row_credit;

  cxe_merge_tap #(
    .WIDTH(ROW_ITEM_BITS),
    .UP_WEIGHT(0),
    .PAIRED(1'b0),
    .LOCAL_DEPTH(cxe_pkg::TAP_ROW_CREDITS),
    .UP_DEPTH(ROW_UP_DEPTH),
    .DOWN_CREDITS(ROW_UP_DEPTH),
    .DOWN_REGISTER(ROW_FAR_REGISTER)
  ) u_row_far_tap (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .local_valid(row_valid[SLICES-1]),
    .local_data(row_item[SLICES-1]),
    .local_credit(row_credit[SLICES-1]),
    .up_valid(1'b0),
    .up_data('0),
    .up_credit(),
    .down_valid(far_row_valid),
    .down_data(far_row_data),
    .down_credit_count({1'b0, far_row_credit})
  );

  cxe_merge_tap #(
    .WIDTH(ROW_ITEM_BITS),
    .UP_WEIGHT(1),
    .PAIRED(1'b0),
    .LOCAL_DEPTH(cxe_pkg::TAP_ROW_CREDITS),
    .UP_DEPTH(ROW_UP_DEPTH),
    .DOWN_CREDITS(ROW_SINK_DEPTH),
    .DOWN_REGISTER(1'b1),
    .UP_CREDIT_REGISTER(ROW_FAR_REGISTER)
  ) u_row_near_tap (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .local_valid(row_valid[0]),
    .local_data(row_item[0]),
    .local_credit(row_credit[0]),
    .up_valid(far_row_valid),
    .up_data(far_row_data),
    .up_credit(far_row_credit),
    .down_valid(tap_row_valid[0]),
    .down_data(tap_row_data[0]),
    .down_credit_count({1'b0, tap_row_credit[0]})
  );

  if (SLICES == 3) begin : g_middle_row
    cxe_merge_tap #(
      .WIDTH(ROW_ITEM_BITS),
      .UP_WEIGHT(0),
      .PAIRED(1'b0),
      .LOCAL_DEPTH(cxe_pkg::TAP_ROW_CREDITS),
      .UP_DEPTH(ROW_UP_DEPTH),
      .DOWN_CREDITS(ROW_SINK_DEPTH),
      .DOWN_REGISTER(1'b1)
    ) u_row_middle_tap (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .local_valid(row_valid[1]),
      .local_data(row_item[1]),
      .local_credit(row_credit[1]),
      .up_valid(1'b0),
      .up_data('0),
      .up_credit(),
      .down_valid(tap_row_valid[1]),
      .down_data(tap_row_data[1]),
      .down_credit_count({1'b0, tap_row_credit[1]})
    );
  end

  // ROW LANE REGISTERS
  // Credits run back through as many registers as the rows run forward, so the sink depth covers both.
  for (genvar lane = 0; lane < ROW_LANES; lane++) begin : g_row_lane
    logic [ROW_STAGES:0] lane_valid;
    logic [ROW_STAGES:0][ROW_ITEM_BITS-1:0] lane_data;
    logic [ROW_STAGES:0] lane_credit;

    assign lane_valid[0] = tap_row_valid[lane];
    assign lane_data[0] = tap_row_data[lane];
    assign tap_row_credit[lane] = lane_credit[0];

    for (genvar stage = 0; stage < ROW_STAGES; stage++) begin : g_stage
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_valid[stage+1] <= 1'b0;
          lane_credit[stage] <= 1'b0;
        end else begin
          lane_valid[stage+1] <= lane_valid[stage];
          lane_credit[stage] <= lane_credit[stage+1];
        end
      end

      always_ff @(posedge clk) begin
        lane_data[stage+1] <= lane_data[stage];
      end
    end

    assign row_lane_valid[lane] = lane_valid[ROW_STAGES];
    assign row_lane_data[lane] = lane_data[ROW_STAGES];
    assign lane_credit[ROW_STAGES] = row_lane_credit[lane];
  end

endmodule
