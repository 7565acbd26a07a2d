// Record port register and sixteen-entry record queue with a bypass for an empty queue.
module cxe_record_queue
  import cxe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        record_valid,
  input  logic [RECORD_PORT_BITS-1:0] record_data,
  output logic                        record_credit,
  output logic                        head_valid,
  output logic [RECORD_PORT_BITS-1:0] head,
  input  logic                        pop,
  output logic                        empty,
  output logic                        arrival_at_empty    // a record arrives with nothing ahead of it
);

  localparam int DEPTH = SLICE_RECORD_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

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

  // QUEUE
  logic [RECORD_PORT_BITS-1:0] entries [DEPTH];
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       occupancy;
  logic                        queue_empty;
  logic                        write;
  logic                        queue_pop;
  logic                        queue_clk;

  assign queue_empty = occupancy == '0;

  // An empty queue hands the port register straight to the issue stage.
  assign head_valid = port_valid | ~queue_empty;
  assign head = queue_empty ? port_data : entries[read_pointer];
  assign queue_pop = pop & ~queue_empty;
  assign write = port_valid & ~(pop & queue_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      record_credit <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      occupancy <= occupancy + (POINTER_BITS+1)'(write) - (POINTER_BITS+1)'(queue_pop);
      record_credit <= pop;
    end
  end

  cxe_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (write) begin
      entries[write_pointer] <= port_data;
    end
  end

  assign empty = ~port_valid & queue_empty;
  assign arrival_at_empty = record_valid & ~record_data[RECORD_PORT_BITS-1] & empty;

  // The sender never holds more records than the queue can take.
  always_ff @(posedge clk) begin
    if (rst_n && write) begin
      assert (occupancy != (POINTER_BITS+1)'(DEPTH) || queue_pop);
    end
  end

endmodule
