// Slice partition: record queue, merge pipeline with both tables, packer and unpacker.
module cxe_slice
  import cxe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [SLICE_SCAN_PORTS-1:0] scan_in,
  output logic [SLICE_SCAN_PORTS-1:0] scan_out,
  input  logic [SLICE_BITS-1:0]       slice_id,
  input  logic [RANK_BITS-1:0]        local_rank,
  input  logic [31:0]                 hash_seed,
  input  logic                        record_valid,
  input  logic [RECORD_PORT_BITS-1:0] record_data,
  output logic                        record_credit,
  input  logic                        flit_in_valid,
  input  logic [HALF_FLIT_BITS-1:0]   flit_in_data,
  output logic                        flit_in_credit,
  output logic                        flit_out_valid,
  output logic [HALF_FLIT_BITS-1:0]   flit_out_data,
  input  logic                        flit_out_credit,
  output logic                        row_valid,
  output logic [ROW_LANE_BITS-1:0]    row_data,
  input  logic                        row_credit,
  input  logic                        flush_valid,
  input  logic [CONTEXT_BITS-1:0]     flush_context,
  output logic [CONTEXTS-1:0]         send_context_busy,
  output logic [CONTEXTS-1:0]         recv_context_busy
);

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // PORT REGISTERS
  // The reset port is registered once and then fanned out over a full cycle,
  // so every unit leaves reset one cycle after the port does.
  logic                  unit_rst_n;
  logic [SLICE_BITS-1:0] slice_id_reg;
  logic [RANK_BITS-1:0]  local_rank_reg;
  logic [31:0]           hash_seed_reg;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // unit_rst_n has no reset and holds any value before the first edge, so the
  // units' assertions are armed by the reset port as well (check_rst_n).

  always_ff @(posedge clk) begin
    slice_id_reg <= slice_id;
    local_rank_reg <= local_rank;
    hash_seed_reg <= hash_seed;
  end

  // RECORD QUEUE
  logic                        head_valid;
  logic [RECORD_PORT_BITS-1:0] head;
  logic                        record_pop;
  logic                        record_arrival;

  cxe_record_queue u_record_queue (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .check_rst_n      (rst_n),
    .test_mode        (test_mode),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_credit    (record_credit),
    .head_valid       (head_valid),
    .head             (head),
    .pop              (record_pop),
    .arrival_at_empty (record_arrival)
  );

  // UNPACKER
  logic         receive_valid;
  logic         receive_ready;
  logic [118:0] receive_item;

  cxe_unpacker u_unpacker (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .test_mode      (test_mode),
    .hash_seed      (hash_seed_reg),
    .flit_in_valid  (flit_in_valid),
    .flit_in_data   (flit_in_data),
    .flit_in_credit (flit_in_credit),
    .out_valid      (receive_valid),
    .out_ready      (receive_ready),
    .out_item       (receive_item)
  );

  // MERGE PIPELINE
  logic         victim_can_reserve;
  logic         victim_reserve;
  logic         victim_unreserve;
  logic         victim_push;
  logic [170:0] victim_item;
  logic         row_can_reserve;
  logic         row_reserve;
  logic         row_unreserve;
  logic         row_push;
  logic [163:0] row_item;

  cxe_merge_pipeline u_merge (
    .clk                (clk),
    .rst_n              (unit_rst_n),
    .check_rst_n        (rst_n),
    .test_mode          (test_mode),
    .slice_id           (slice_id_reg),
    .record_valid       (head_valid),
    .record_item        (head),
    .record_pop         (record_pop),
    .record_arrival     (record_arrival),
    .receive_valid      (receive_valid),
    .receive_item       (receive_item),
    .receive_ready      (receive_ready),
    .flush_valid        (flush_valid),
    .flush_context      (flush_context),
    .victim_can_reserve (victim_can_reserve),
    .victim_reserve     (victim_reserve),
    .victim_unreserve   (victim_unreserve),
    .victim_push        (victim_push),
    .victim_item        (victim_item),
    .row_can_reserve    (row_can_reserve),
    .row_reserve        (row_reserve),
    .row_unreserve      (row_unreserve),
    .row_push           (row_push),
    .row_item           (row_item),
    .send_context_busy  (send_context_busy),
    .recv_context_busy  (recv_context_busy)
  );

  // VICTIM BUFFER AND PACKER
  logic         packer_valid;
  logic         packer_ready;
  logic [170:0] packer_item;

  cxe_victim_buffer u_victim_buffer (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .reserve     (victim_reserve),
    .unreserve   (victim_unreserve),
    .push        (victim_push),
    .push_item   (victim_item),
    .can_reserve (victim_can_reserve),
    .out_valid   (packer_valid),
    .out_ready   (packer_ready),
    .out_item    (packer_item)
  );

  cxe_packer u_packer (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .test_mode       (test_mode),
    .slice_id        (slice_id_reg),
    .local_rank      (local_rank_reg),
    .in_valid        (packer_valid),
    .in_ready        (packer_ready),
    .in_item         (packer_item),
    .flit_out_valid  (flit_out_valid),
    .flit_out_data   (flit_out_data),
    .flit_out_credit (flit_out_credit)
  );

  // ROW BUFFER
  cxe_row_buffer u_row_buffer (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .test_mode   (test_mode),
    .slice_id    (slice_id_reg),
    .reserve     (row_reserve),
    .unreserve   (row_unreserve),
    .push        (row_push),
    .push_item   (row_item),
    .can_reserve (row_can_reserve),
    .row_valid   (row_valid),
    .row_data    (row_data),
    .row_credit  (row_credit)
  );

endmodule
