// Row buffer and registered row port, with entries reserved at issue and tap credits.
module cxe_row_buffer
  import cxe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic [SLICE_BITS-1:0]   slice_id,
  input  logic                    reserve,
  input  logic                    unreserve,
  input  logic                    push,
  input  logic [163:0]            push_item,    // context, kind and row
  output logic                    can_reserve,
  output logic                    row_valid,
  output logic [ROW_LANE_BITS-1:0] row_data,
  input  logic                    row_credit
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(TAP_ROW_CREDITS + 1);

  logic [163:0]            entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   occupancy;
  logic [POINTER_BITS:0]   unreserved;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    credit_returned;
  logic                    send;
  logic                    row_clk;

  assign send = (occupancy != '0) & (credits != '0);

  // CONTROL AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      unreserved <= (POINTER_BITS+1)'(DEPTH);
      credits <= CREDIT_BITS'(TAP_ROW_CREDITS);
      credit_returned <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
      end
      occupancy <= occupancy + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(send);
      unreserved <= unreserved - (POINTER_BITS+1)'(reserve) + (POINTER_BITS+1)'(unreserve) + (POINTER_BITS+1)'(send);
      credits <= credits + CREDIT_BITS'(credit_returned) - CREDIT_BITS'(send);
      credit_returned <= row_credit;
      row_valid <= send;
    end
  end

  // ROW STORAGE AND PORT REGISTER
  cxe_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (push | send),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (push) begin
      entries[write_pointer] <= push_item;
    end
    if (send) begin
      row_data <= {1'b0, slice_id, entries[read_pointer]};
    end
  end

  assign can_reserve = unreserved != '0;

endmodule
