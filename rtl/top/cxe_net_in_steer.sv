// Net-in steering that queues each flit for its slice's branch and sends it on as two halves.
module cxe_net_in_steer #(
  localparam int SLICES = cxe_pkg::NUM_SLICES,
  localparam int BRANCHES = 3,
  localparam int FLIT_BITS = cxe_pkg::FLIT_BITS,
  localparam int HALF_BITS = cxe_pkg::HALF_FLIT_BITS,
  localparam int CREDIT_BITS = $clog2(cxe_pkg::SLICE_FLIT_IN_CREDITS + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic net_in_valid,
  output logic net_in_ready,
  input  logic [FLIT_BITS-1:0] net_in_data,

  output logic [BRANCHES-1:0] lane_valid,
  output logic [BRANCHES-1:0][HALF_BITS-1:0] lane_data,
  output logic [BRANCHES-1:0][1:0] lane_target,
  input  logic [SLICES-1:0] flit_in_credit
);

  localparam logic [BRANCHES-1:0][2:0] BRANCH_BASE = {3'd6, 3'd3, 3'd0};

  // PORT DECODE
  // The branch queues are the net-in port registers, written straight from the pins.
  logic [2:0] in_slice;
  logic [1:0] in_branch;
  logic [1:0] in_target;

  assign in_slice = net_in_data[18:16];

  always_comb begin
    if (in_slice < 3'd3) begin
      in_branch = 2'd0;
    end else if (in_slice < 3'd6) begin
      in_branch = 2'd1;
    end else begin
      in_branch = 2'd2;
    end
    in_target = 2'(in_slice - BRANCH_BASE[in_branch]);
  end

  // BRANCH QUEUES
  logic [BRANCHES-1:0] push;
  logic [BRANCHES-1:0] pop;
  logic [BRANCHES-1:0] send;
  logic [BRANCHES-1:0] half;
  logic [BRANCHES-1:0][1:0] count;
  logic [BRANCHES-1:0][1:0] count_next;
  logic [BRANCHES-1:0][FLIT_BITS+1:0] head;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credits;
  logic [SLICES-1:0] slice_send;

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
    logic [2:0] head_slice;

    assign push[branch] = net_in_valid && net_in_ready && (in_branch == 2'(branch));

    cxe_lane_fifo #(
      .WIDTH(FLIT_BITS + 2),
      .DEPTH(2)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .push(push[branch]),
      .push_data({in_target, net_in_data}),
      .pop_count({1'b0, pop[branch]}),
      .head(head[branch]),
      .second(),
      .count(count[branch])
    );

    assign head_slice = BRANCH_BASE[branch] + 3'(head[branch][FLIT_BITS +: 2]);
    assign send[branch] = (count[branch] != '0) && (credits[head_slice] != '0);
    assign pop[branch] = send[branch] && half[branch];
    assign count_next[branch] = count[branch] + 2'(push[branch]) - 2'(pop[branch]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half[branch] <= 1'b0;
      end else if (send[branch]) begin
        half[branch] <= !half[branch];
      end
    end

    assign lane_valid[branch] = send[branch];
    assign lane_data[branch] = half[branch] ? head[branch][HALF_BITS +: HALF_BITS] : head[branch][0 +: HALF_BITS];
    assign lane_target[branch] = head[branch][FLIT_BITS +: 2];
  end

  // SLICE CREDITS
  always_comb begin
    slice_send = '0;
    for (int branch = 0; branch < BRANCHES; branch++) begin
      if (send[branch]) begin
        slice_send[BRANCH_BASE[branch] + 3'(lane_target[branch])] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= {SLICES{CREDIT_BITS'(cxe_pkg::SLICE_FLIT_IN_CREDITS)}};
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        credits[k] <= credits[k] - CREDIT_BITS'(slice_send[k]) + CREDIT_BITS'(flit_in_credit[k]);
      end
    end
  end

  // NET-IN READY
  // Ready falls while any branch queue is full, whichever branch the next flit is for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_in_ready <= 1'b0;
    end else begin
      net_in_ready <= (count_next[0] != 2'd2) && (count_next[1] != 2'd2) && (count_next[2] != 2'd2);
    end
  end

endmodule
