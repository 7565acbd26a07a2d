// Far lane sink whose backing queue reacts to the consumer only through copies one cycle late.
module cxe_far_row_sink #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 5,  // lane credits, all held by the backing queue
  localparam int ENTRIES = 3,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic credit,  // a row has moved on to the head entries
  input  logic pop,
  output logic head_valid,
  output logic [ENTRIES-1:0][WIDTH-1:0] entry,
  output logic [ENTRIES-1:0] head_select  // one-hot entry holding the head
);

  // Keep every register that takes the pop beside the consumer: the consumer reads the head through its
  // own AND-OR with head_select, and the queue side sends from a copy of the read count one cycle late.
  // Three entries cover the row held, the row sent last cycle and the row sent now.

  // QUEUE SIDE
  logic [2:0] read_count_copy;
  logic [2:0] read_count;
  logic [2:0] write_count;
  logic [ENTRIES-1:0] write_select;
  logic [2:0] held_bound;
  logic room;
  logic back_filled;
  logic send;
  logic back_push;
  logic back_pop;
  logic [WIDTH-1:0] back_head;
  logic [WIDTH-1:0] send_data;
  logic [COUNT_BITS-1:0] back_count;

  assign held_bound = write_count - read_count_copy;
  assign room = (held_bound < 3'(ENTRIES));
  assign back_filled = (back_count != '0);
  assign send = room && (back_filled || push);
  assign back_pop = room && back_filled;
  assign back_push = push && (back_filled || !room);
  assign send_data = back_filled ? back_head : push_data;
  assign credit = send;

  cxe_lane_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_back (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(back_push),
    .push_data(push_data),
    .pop_count({1'b0, back_pop}),
    .head(back_head),
    .second(),
    .count(back_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      write_select <= ENTRIES'(1);
      read_count_copy <= '0;
    end else begin
      read_count_copy <= read_count;
      if (send) begin
        write_count <= write_count + 1'b1;
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
    end
  end

  // HEAD ENTRIES
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    cxe_clock_gate u_gate (
      .clk(clk),
      .enable(send && write_select[index]),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= send_data;
    end

    assign entry[index] = value;
  end

  // CONSUMER SIDE
  logic [1:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      read_count <= '0;
      head_select <= ENTRIES'(1);
    end else begin
      held <= held + 2'(send) - 2'(pop);
      if (pop) begin
        read_count <= read_count + 1'b1;
        head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
      end
    end
  end

  assign head_valid = (held != '0);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || head_valid);
      assert (!(back_push && !back_pop && (back_count == COUNT_BITS'(DEPTH))));
      assert (!(send && !pop && (held == 2'(ENTRIES))));
      assert (3'(held) == write_count - read_count);
      assert (held_bound >= 3'(held));
    end
  end

endmodule
