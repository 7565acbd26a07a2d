// Net-out merge that joins the three flit-out lanes into whole flits.
module cxe_net_out_merge #(
  parameter int SINK_DEPTH = 5,
  localparam int LANES = 3,
  localparam int HALF_BITS = cxe_pkg::HALF_FLIT_BITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0][HALF_BITS-1:0] lane_data,
  output logic [LANES-1:0][1:0] lane_credit,

  output logic net_out_valid,
  input  logic net_out_ready,
  output logic [cxe_pkg::FLIT_BITS-1:0] net_out_data
);

  // LANE SINKS
  // A lane never splits a flit, so its sink always holds whole flits head first.
  localparam int COUNT_BITS = $clog2(SINK_DEPTH + 1);
  logic [LANES-1:0][HALF_BITS-1:0] first_half;
  logic [LANES-1:0][HALF_BITS-1:0] second_half;
  logic [LANES-1:0][COUNT_BITS-1:0] sink_count;
  logic [LANES-1:0] flit_ready;
  logic [LANES-1:0] grant;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sink
    cxe_lane_fifo #(
      .WIDTH(HALF_BITS),
      .DEPTH(SINK_DEPTH)
    ) u_sink (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .push(lane_valid[lane]),
      .push_data(lane_data[lane]),
      .pop_count({grant[lane], 1'b0}),
      .head(first_half[lane]),
      .second(second_half[lane]),
      .count(sink_count[lane])
    );

    assign flit_ready[lane] = (sink_count[lane] >= COUNT_BITS'(2));
  end

  // The credits go back to the branch taps from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_credit[lane] <= {grant[lane], 1'b0};
      end
    end
  end

  // ARBITRATION
  // The schedule gives the three-slice lanes three turns in eight and the south-east lane two, one per slice.
  localparam logic [15:0] SCHEDULE = {2'd1, 2'd0, 2'd2, 2'd1, 2'd0, 2'd2, 2'd1, 2'd0};
  logic [2:0] turn;
  logic [1:0] preferred;
  logic stage_ready;
  logic merged_valid;
  logic [cxe_pkg::FLIT_BITS-1:0] merged_data;

  assign preferred = SCHEDULE[2*turn +: 2];

  always_comb begin
    grant = '0;
    if (stage_ready) begin
      if (flit_ready[preferred]) begin
        grant[preferred] = 1'b1;
      end else if (flit_ready[0]) begin
        grant[0] = 1'b1;
      end else if (flit_ready[1]) begin
        grant[1] = 1'b1;
      end else if (flit_ready[2]) begin
        grant[2] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (grant != '0) begin
      turn <= turn + 1'b1;
    end
  end

  always_comb begin
    merged_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        merged_data = {second_half[lane], first_half[lane]};
      end
    end
  end

  assign merged_valid = (grant != '0);

  // NET-OUT REGISTER
  cxe_output_stage #(
    .WIDTH(cxe_pkg::FLIT_BITS)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(merged_valid),
    .in_data(merged_data),
    .in_ready(stage_ready),
    .port_valid(net_out_valid),
    .port_data(net_out_data),
    .port_ready(net_out_ready),
    .port_sent()
  );

endmodule
