// Record port register and sixteen-entry record queue with a bypass for an empty queue.
module cxe_record_queue
  import cxe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        check_rst_n,        // the slice's reset port, for the checks only
  input  logic                        test_mode,
  input  logic                        record_valid,
  input  logic [RECORD_PORT_BITS-1:0] record_data,
  output logic                        record_credit,
  output logic                        head_valid,
  output logic [RECORD_PORT_BITS-1:0] head,
  input  logic                        pop,
  output logic                        arrival_at_empty    // a record arrives with nothing ahead of it
);

  localparam int DEPTH = SLICE_RECORD_CREDITS;
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH);

  // PORT REGISTER
  logic                        port_valid;
  logic [RECORD_PORT_BITS-1:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      port_data <= record_data;
    end
  end

  // QUEUE CONTROL
  // The oldest record sits in a head register and the rest in fifteen storage
  // entries, so the read multiplexer ends at the head register and not in the
  // merge issue logic.
  logic                        head_full;
  logic [RECORD_PORT_BITS-1:0] head_entry;
  logic [STORE_DEPTH-1:0]      write_select;     // one-hot
  logic [STORE_DEPTH-1:0]      read_select;      // one-hot
  logic [COUNT_BITS-1:0]       stored;
  logic                        stored_empty;
  logic                        write;
  logic                        queue_pop;
  logic                        to_head;
  logic                        to_store;
  logic                        refill;

  assign stored_empty = stored == '0;

  // An empty queue hands the port register straight to the issue stage.
  assign head_valid = port_valid | head_full;
  assign head = head_full ? head_entry : port_data;
  assign queue_pop = pop & head_full;
  assign write = port_valid & ~(pop & ~head_full);
  assign to_head = write & (~head_full | (queue_pop & stored_empty));
  assign to_store = write & ~to_head;
  assign refill = queue_pop & ~stored_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      write_select <= STORE_DEPTH'(1);
      read_select <= STORE_DEPTH'(1);
      stored <= '0;
      record_credit <= 1'b0;
    end else begin
      head_full <= (head_full & ~queue_pop) | to_head | refill;
      if (to_store) begin
        write_select <= {write_select[STORE_DEPTH-2:0], write_select[STORE_DEPTH-1]};
      end
      if (refill) begin
        read_select <= {read_select[STORE_DEPTH-2:0], read_select[STORE_DEPTH-1]};
      end
      stored <= stored + COUNT_BITS'(to_store) - COUNT_BITS'(refill);
      record_credit <= pop;
    end
  end

  // STORAGE
  // Every port record is written at the write pointer, and the pointer moves
  // only when the record is kept there. This keeps the late pop out of the
  // storage enables. The entry is free unless all fifteen are full, and then
  // the sender's credits force a pop that refills the head from that same
  // entry in the same cycle.
  logic [RECORD_PORT_BITS-1:0] entries [STORE_DEPTH];
  logic [RECORD_PORT_BITS-1:0] stored_head;

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic                        entry_clk;
    logic [RECORD_PORT_BITS-1:0] entry_data;

    cxe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (port_valid & write_select[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= port_data;
    end

    assign entries[entry] = entry_data;
  end

  always_comb begin
    stored_head = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      stored_head |= entries[entry] & {RECORD_PORT_BITS{read_select[entry]}};
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (to_head | refill) begin
      head_entry <= stored_empty ? port_data : stored_head;
    end
  end

  logic empty;

  assign empty = ~port_valid & ~head_full;
  assign arrival_at_empty = record_valid & ~record_data[RECORD_PORT_BITS-1] & empty;

  // The sender never holds more records than the queue can take.
  always_ff @(posedge clk) begin
    if (rst_n && check_rst_n && port_valid && head_full && stored == COUNT_BITS'(STORE_DEPTH)) begin
      assert (pop);
    end
  end

endmodule
