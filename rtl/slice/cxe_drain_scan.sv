// Index scan for a table drain, offering the next valid or pending entry.
module cxe_drain_scan #(
  parameter int PENDING = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [255:0]         entry_valid,
  input  logic [PENDING-1:0]   pending_valid,     // operations in flight that will set an entry
  input  logic [8*PENDING-1:0] pending_index,
  input  logic                 step_taken,
  output logic                 step_valid,
  output logic [7:0]           step_index,
  output logic                 finished
);

  logic       scanning;
  logic [7:0] pointer;

  // GROUP OF EIGHT AT THE POINTER
  logic [7:0] group_bits;
  logic [7:0] candidates;
  logic       found;
  logic [2:0] first;

  always_comb begin
    group_bits = entry_valid[{pointer[7:3], 3'b000} +: 8];
    for (int p = 0; p < PENDING; p++) begin
      if (pending_valid[p] && pending_index[8*p+3 +: 5] == pointer[7:3]) begin
        group_bits[pending_index[8*p +: 3]] = 1'b1;
      end
    end
    candidates = group_bits & (8'hFF << pointer[2:0]);
    found = candidates != 8'd0;
    first = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (candidates[b]) begin
        first = 3'(b);
      end
    end
  end

  // POINTER AND OFFER
  // The offer is rebuilt every cycle; a taken step clears it for one cycle
  // so that the next offer comes from the advanced pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      pointer <= 8'd0;
      step_valid <= 1'b0;
      step_index <= 8'd0;
    end else if (start) begin
      scanning <= 1'b1;
      pointer <= 8'd0;
      step_valid <= 1'b0;
    end else if (step_taken) begin
      scanning <= step_index != 8'hFF;
      pointer <= step_index + 8'd1;
      step_valid <= 1'b0;
    end else if (scanning) begin
      step_valid <= found;
      step_index <= {pointer[7:3], first};
      if (!found) begin
        scanning <= pointer[7:3] != 5'h1F;
        pointer <= {pointer[7:3] + 5'd1, 3'b000};
      end
    end
  end

  assign finished = ~scanning & ~step_valid;

endmodule
