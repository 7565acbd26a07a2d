// Four-entry buffer in front of the packer, with entries reserved at issue.
module cxe_victim_buffer
  import cxe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reserve,
  input  logic         unreserve,
  input  logic         push,
  input  logic [170:0] push_item,
  output logic         can_reserve,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [170:0] out_item
);

  localparam int DEPTH = VICTIM_BUFFER_DEPTH;
  logic empty;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [170:0]            entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]        read_select;    // one-hot
  logic [POINTER_BITS:0]   occupancy;
  logic [POINTER_BITS:0]   unreserved;     // neither holding an item nor promised to one
  logic                    pop;

  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      occupancy <= '0;
      unreserved <= (POINTER_BITS+1)'(DEPTH);
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      occupancy <= occupancy + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
      unreserved <= unreserved - (POINTER_BITS+1)'(reserve) + (POINTER_BITS+1)'(unreserve) + (POINTER_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_item;
    end
  end

  assign can_reserve = unreserved != '0;
  assign empty = occupancy == '0;
  assign out_valid = ~empty;

  // A one-hot read select keeps the pointer fanout short ahead of the packer's
  // rounding and key delta.
  always_comb begin
    out_item = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      out_item |= entries[entry] & {171{read_select[entry]}};
    end
  end

endmodule
