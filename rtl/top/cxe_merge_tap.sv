// Branch tap that merges its slice's items into a credit-linked lane.
module cxe_merge_tap #(
  parameter int WIDTH = 256,
  parameter int UP_WEIGHT = 0,      // slices upstream of this tap
  parameter bit PAIRED = 1'b1,      // items move as pairs (flit halves)
  parameter int LOCAL_DEPTH = 4,
  parameter int UP_DEPTH = 2,
  parameter int DOWN_CREDITS = 2,
  parameter bit DOWN_REGISTER = 1'b0,      // register the lane output for a long hop
  parameter bit UP_CREDIT_REGISTER = 1'b0  // register the upstream credit for a long hop
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic local_valid,
  input  logic [WIDTH-1:0] local_data,
  output logic local_credit,

  input  logic up_valid,
  input  logic [WIDTH-1:0] up_data,
  output logic up_credit,

  output logic down_valid,
  output logic [WIDTH-1:0] down_data,
  input  logic [1:0] down_credit_count
);

  localparam int LOCAL_COUNT_BITS = $clog2(LOCAL_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(DOWN_CREDITS + 1);
  localparam int TURN_BITS = (UP_WEIGHT > 1) ? $clog2(UP_WEIGHT + 1) : 1;

  logic [WIDTH-1:0] local_head;
  logic [LOCAL_COUNT_BITS-1:0] local_count;
  logic [WIDTH-1:0] up_head;
  logic up_ready;
  logic local_ready;

  logic [CREDIT_BITS-1:0] credits;
  logic second_half;
  logic from_up;
  logic [TURN_BITS-1:0] up_turns;
  logic choose_up;
  logic send;

  // LOCAL QUEUE
  cxe_lane_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(LOCAL_DEPTH)
  ) u_local_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(local_valid),
    .push_data(local_data),
    .pop_count({1'b0, send && !choose_up}),
    .head(local_head),
    .second(),
    .count(local_count)
  );

  assign local_ready = (local_count != '0);

  // UPSTREAM QUEUE
  if (UP_WEIGHT > 0) begin : g_upstream
    localparam int UP_COUNT_BITS = $clog2(UP_DEPTH + 1);
    logic [UP_COUNT_BITS-1:0] up_count;

    cxe_lane_fifo #(
      .WIDTH(WIDTH),
      .DEPTH(UP_DEPTH)
    ) u_up_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .push(up_valid),
      .push_data(up_data),
      .pop_count({1'b0, send && choose_up}),
      .head(up_head),
      .second(),
      .count(up_count)
    );

    assign up_ready = (up_count != '0);
  end else begin : g_no_upstream
    assign up_head = '0;
    assign up_ready = 1'b0;
  end

  // ARBITRATION
  // The second half of a pair always follows its first half from the same queue.
  always_comb begin
    if (PAIRED && second_half) begin
      choose_up = from_up;
    end else if (local_ready && up_ready) begin
      choose_up = (up_turns < TURN_BITS'(UP_WEIGHT));
    end else begin
      choose_up = up_ready;
    end
  end

  assign send = (credits != '0) && (choose_up ? up_ready : local_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      from_up <= 1'b0;
      up_turns <= '0;
    end else if (send && !(PAIRED && second_half)) begin
      second_half <= PAIRED;
      from_up <= choose_up;
      if (!choose_up) begin
        up_turns <= '0;
      end else if (local_ready) begin
        up_turns <= up_turns + 1'b1;
      end
    end else if (send) begin
      second_half <= 1'b0;
    end
  end

  // DOWNSTREAM CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(DOWN_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(down_credit_count);
    end
  end

  // LANE OUTPUT
  logic [WIDTH-1:0] send_data;

  assign send_data = choose_up ? up_head : local_head;

  if (DOWN_REGISTER) begin : g_down_register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        down_valid <= 1'b0;
      end else begin
        down_valid <= send;
      end
    end

    always_ff @(posedge clk) begin
      down_data <= send_data;
    end
  end else begin : g_down_direct
    assign down_valid = send;
    assign down_data = send_data;
  end

  // UPSTREAM CREDIT
  if (UP_CREDIT_REGISTER) begin : g_up_credit_register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        up_credit <= 1'b0;
      end else begin
        up_credit <= send && choose_up;
      end
    end
  end else begin : g_up_credit_direct
    assign up_credit = send && choose_up;
  end

  // SLICE CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_credit <= 1'b0;
    end else begin
      local_credit <= send && !choose_up;
    end
  end

endmodule
