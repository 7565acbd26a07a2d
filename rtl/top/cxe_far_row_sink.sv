// Far lane sink whose backing queue reacts to the consumer only through copies one cycle late.
module cxe_far_row_sink #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 5,  // lane credits, all held by the backing queue
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic credit,  // a row has moved on to the head buffer
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head
);

  // The head buffer is the head register and two landing slots, filled in turn from the queue side. Only the
  // head register, its valid bit and the read pointer see the pop. The queue side counts the rows it may still
  // send from copies of the last two, which lag by a cycle, so it sends only while the buffer could take a row
  // even if nothing had been popped since. With one row held, one row sent in the previous cycle and one sent
  // now, three entries keep a row a cycle flowing.
  localparam int SLOTS = 2;
  localparam int ENTRIES = SLOTS + 1;

  // QUEUE SIDE
  logic head_valid_copy;
  logic [1:0] read_pointer_copy;
  logic [1:0] write_pointer;  // slot pointers carry a wrap bit
  logic [2:0] held_bound;
  logic room;
  logic back_filled;
  logic send;
  logic back_push;
  logic back_pop;
  logic [WIDTH-1:0] back_head;
  logic [WIDTH-1:0] send_data;
  logic [COUNT_BITS-1:0] back_count;

  assign held_bound = 3'(head_valid_copy) + 3'(2'(write_pointer - read_pointer_copy));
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
      write_pointer <= '0;
      head_valid_copy <= 1'b0;
      read_pointer_copy <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(send);
      head_valid_copy <= head_valid;
      read_pointer_copy <= read_pointer;
    end
  end

  // LANDING SLOTS
  // Every row sent is written into a slot, even one that goes straight on to the head, so the slot
  // enables never depend on the pop.
  logic [SLOTS-1:0][WIDTH-1:0] slot;

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic slot_clk;
    logic [WIDTH-1:0] value;

    cxe_clock_gate u_gate (
      .clk(clk),
      .enable(send && (write_pointer[0] == 1'(index))),
      .test_enable(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= send_data;
    end

    assign slot[index] = value;
  end

  // HEAD
  logic [1:0] read_pointer;
  logic slots_filled;
  logic offered;
  logic load;

  assign slots_filled = (write_pointer != read_pointer);
  assign offered = slots_filled || send;
  assign load = (pop || !head_valid) && offered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
    end else begin
      head_valid <= offered || (head_valid && !pop);
      read_pointer <= read_pointer + 2'(load);
    end
  end

  logic head_clk;

  cxe_clock_gate u_head_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= slots_filled ? slot[read_pointer[0]] : send_data;
  end

  // CHECKS
  logic [1:0] slots_held;

  assign slots_held = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || head_valid);
      assert (!(back_push && !back_pop && (back_count == COUNT_BITS'(DEPTH))));
      assert (!(send && !load && (slots_held == 2'(SLOTS))));
      assert ((slots_held <= 2'(SLOTS)) && (held_bound >= 3'(head_valid) + 3'(slots_held)));
    end
  end

endmodule
