// Receive queue between the unpacker pipeline and the merge pipeline.
module cxe_unpack_queue #(
  parameter int WIDTH = 119,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             write_valid,  // never when full, the sender reserves space first
  input  logic [WIDTH-1:0] write_data,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic [DEPTH-1:0]      read_select;    // one-hot copy of the read pointer

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= DEPTH'(1);
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_valid & read_ready) begin
        read_pointer <= read_pointer + 1'b1;
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // Each entry has its own clock gate, so an entry needs no hold multiplexer.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    cxe_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_valid && (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(entry))),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign entries[entry] = entry_data;
  end

  assign read_valid = write_pointer != read_pointer;

  // The data multiplexer is steered by the one-hot copy, so the pointer fanout
  // stays short ahead of the merge issue logic.
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data |= entries[entry] & {WIDTH{read_select[entry]}};
    end
  end

endmodule
