// Lingcod-CXE exchange engine top level with eight slices on the spine branches.
module lingcod_cxe
  import cxe_pkg::*;
#(
  parameter logic [NUM_SLICES-1:0] RECORD_PORT_REGISTER = 8'b1100_0000,  // slices whose record port has a lane register
  parameter int FLIT_IN_STAGES_NORTH_WEST = 1,
  parameter int FLIT_IN_STAGES_SOUTH_WEST = 1,
  parameter int FLIT_IN_STAGES_SOUTH_EAST = 1,
  parameter int ROW_STAGES_SOUTH_EAST = 1
) (
  input  logic ref_clk,
  input  logic test_clk,
  input  logic ref_rst_n,
  input  logic eng_rst_n,
  input  logic pll_bypass,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [TOP_SCAN_PORTS-1:0] scan_in,
  output logic [TOP_SCAN_PORTS-1:0] scan_out,
  output logic eng_clk_west,
  output logic eng_clk_notch,

  input  logic host_in_tvalid,
  output logic host_in_tready,
  input  logic [HOST_DATA_BITS-1:0] host_in_tdata,
  input  logic host_in_tlast,
  input  logic host_in_tuser,

  output logic host_out_tvalid,
  input  logic host_out_tready,
  output logic [HOST_DATA_BITS-1:0] host_out_tdata,
  output logic host_out_tlast,
  output logic host_out_tuser,

  output logic net_out_valid,
  input  logic net_out_ready,
  output logic [FLIT_BITS-1:0] net_out_data,

  input  logic net_in_valid,
  output logic net_in_ready,
  input  logic [FLIT_BITS-1:0] net_in_data
);

  localparam int TOP_CHAINS = TOP_SCAN_PORTS - NUM_SLICES * SLICE_SCAN_PORTS;

  // Each sink covers its lane's credit loop: the tap and sink registers, the credit register and two
  // registers for every lane stage. The flit sinks hold five halves because a flit leaves only whole. The
  // far row sink returns its credit a cycle before the earliest pop, when the row enters its head entries.
  localparam int FLIT_SINK_DEPTH = 5;
  localparam int ROW_SINK_DEPTH = 4;
  localparam int FAR_ROW_SINK_DEPTH = ROW_SINK_DEPTH - 1 + 2 * ROW_STAGES_SOUTH_EAST;

  // CLOCKS AND RESET
  logic clk_eng;
  logic rst_n;
  logic port_rst_n;

  cxe_clocks u_clocks (
    .ref_clk(ref_clk),
    .test_clk(test_clk),
    .ref_rst_n(ref_rst_n),
    .eng_rst_n(eng_rst_n),
    .pll_bypass(pll_bypass),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_eng(clk_eng),
    .eng_rst_n_sync(rst_n),
    .port_rst_n(port_rst_n),
    .eng_clk_west(eng_clk_west),
    .eng_clk_notch(eng_clk_notch)
  );

  // SLICE-SIDE SIGNALS
  logic [NUM_SLICES-1:0] record_valid;
  logic [NUM_SLICES-1:0][RECORD_PORT_BITS-1:0] record_data;
  logic [NUM_SLICES-1:0] record_credit;
  logic [NUM_SLICES-1:0] flit_in_valid;
  logic [NUM_SLICES-1:0][HALF_FLIT_BITS-1:0] flit_in_data;
  logic [NUM_SLICES-1:0] flit_in_credit;
  logic [NUM_SLICES-1:0] flit_out_valid;
  logic [NUM_SLICES-1:0][HALF_FLIT_BITS-1:0] flit_out_data;
  logic [NUM_SLICES-1:0] flit_out_last;
  logic [NUM_SLICES-1:0] flit_out_credit;
  logic [NUM_SLICES-1:0] row_valid;
  logic [NUM_SLICES-1:0][ROW_LANE_BITS-1:0] row_data;
  logic [NUM_SLICES-1:0] row_credit;
  logic [NUM_SLICES-1:0][CONTEXTS-1:0] send_context_busy;
  logic [NUM_SLICES-1:0][CONTEXTS-1:0] recv_context_busy;
  logic [NUM_SLICES-1:0][SLICE_SCAN_PORTS-1:0] slice_scan_out;

  // SETTINGS
  logic [RANK_BITS-1:0] local_rank;
  logic [KEY_BITS-1:0] hash_seed;
  logic [CONTEXTS-1:0] context_enable;
  logic [CONTEXTS-1:0][TABLE_ID_BITS-1:0] context_table;
  logic flush_valid;
  logic [CONTEXT_BITS-1:0] flush_context;

  // HOST HUB
  logic hub_ready;
  logic command_valid;
  logic [95:0] command_data;
  logic command_ready;
  logic hub_idle;
  logic [NUM_SLICES-1:0] queue_idle;
  logic run_end_written;
  logic [31:0] dropped_records;
  logic status_sent;

  cxe_host_hub #(
    .RECORD_PORT_REGISTER(RECORD_PORT_REGISTER)
  ) u_host_hub (
    .clk(clk_eng),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .host_in_tvalid(host_in_tvalid),
    .host_in_tready(hub_ready),
    .host_in_tdata(host_in_tdata),
    .host_in_tlast(host_in_tlast),
    .host_in_tuser(host_in_tuser),
    .status_sent(status_sent),
    .context_enable(context_enable),
    .context_table(context_table),
    .hash_seed(hash_seed),
    .command_valid(command_valid),
    .command_data(command_data),
    .command_ready(command_ready),
    .hub_idle(hub_idle),
    .queue_idle(queue_idle),
    .run_end_written(run_end_written),
    .dropped_records(dropped_records),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_credit(record_credit)
  );

  // CONFIGURATION DECODER
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_flit_out_last
    flit_header_t header;

    assign header = flit_out_data[k][$bits(flit_header_t)-1:0];
    assign flit_out_last[k] = header.last_of_run;
  end

  logic status_valid;
  logic [175:0] status_data;
  logic status_taken;
  logic [2:0] flush_done_count;

  cxe_config_decoder u_config_decoder (
    .clk(clk_eng),
    .rst_n(rst_n),
    .command_valid(command_valid),
    .command_data(command_data),
    .command_ready(command_ready),
    .hub_idle(hub_idle),
    .queue_idle(queue_idle),
    .run_end_written(run_end_written),
    .dropped_records(dropped_records),
    .flit_out_valid(flit_out_valid),
    .flit_out_last(flit_out_last),
    .send_context_busy(send_context_busy),
    .recv_context_busy(recv_context_busy),
    .flush_done_count(flush_done_count),
    .local_rank(local_rank),
    .hash_seed(hash_seed),
    .context_enable(context_enable),
    .context_table(context_table),
    .flush_valid(flush_valid),
    .flush_context(flush_context),
    .status_valid(status_valid),
    .status_data(status_data),
    .status_taken(status_taken)
  );

  // SOUTH-EAST SETTINGS REGISTER
  // Rank and seed change only while the engine is idle, so a cycle of delay on the long way east is harmless.
  logic [RANK_BITS-1:0] east_local_rank;
  logic [KEY_BITS-1:0] east_hash_seed;

  always_ff @(posedge clk_eng) begin
    if (!rst_n) begin
      east_local_rank <= '0;
      east_hash_seed <= '0;
    end else begin
      east_local_rank <= local_rank;
      east_hash_seed <= hash_seed;
    end
  end

  // SLICES
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
    cxe_slice u_slice (
      .clk(clk_eng),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[TOP_CHAINS + k*SLICE_SCAN_PORTS +: SLICE_SCAN_PORTS]),
      .scan_out(slice_scan_out[k]),
      .slice_id(SLICE_BITS'(k)),
      .local_rank((k >= 6) ? east_local_rank : local_rank),
      .hash_seed((k >= 6) ? east_hash_seed : hash_seed),
      .record_valid(record_valid[k]),
      .record_data(record_data[k]),
      .record_credit(record_credit[k]),
      .flit_in_valid(flit_in_valid[k]),
      .flit_in_data(flit_in_data[k]),
      .flit_in_credit(flit_in_credit[k]),
      .flit_out_valid(flit_out_valid[k]),
      .flit_out_data(flit_out_data[k]),
      .flit_out_credit(flit_out_credit[k]),
      .row_valid(row_valid[k]),
      .row_data(row_data[k]),
      .row_credit(row_credit[k]),
      .flush_valid(flush_valid),
      .flush_context(flush_context),
      .send_context_busy(send_context_busy[k]),
      .recv_context_busy(recv_context_busy[k])
    );
  end

  // The top's own chains are stitched by the flow, so their outputs are 0 here.
  assign scan_out = {slice_scan_out, TOP_CHAINS'(0)};

  // BRANCHES
  logic [2:0] flit_lane_valid;
  logic [2:0][HALF_FLIT_BITS-1:0] flit_lane_data;
  logic [2:0][1:0] flit_lane_credit;
  logic [2:0] steer_valid;
  logic [2:0][HALF_FLIT_BITS-1:0] steer_data;
  logic [2:0][1:0] steer_target;
  logic [4:0] row_lane_valid;
  logic [4:0][ROW_LANE_BITS-2:0] row_lane_data;
  logic [4:0] row_lane_credit;

  cxe_branch #(
    .SLICES(3),
    .FLIT_OUT_WESTWARD(1'b0),
    .FLIT_IN_STAGES(FLIT_IN_STAGES_NORTH_WEST),
    .ROW_STAGES(0),
    .ROW_FAR_REGISTER(1'b1),
    .FLIT_SINK_DEPTH(FLIT_SINK_DEPTH),
    .ROW_SINK_DEPTH(ROW_SINK_DEPTH)
  ) u_branch_north_west (
    .clk(clk_eng),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .flit_out_valid(flit_out_valid[2:0]),
    .flit_out_data(flit_out_data[2:0]),
    .flit_out_credit(flit_out_credit[2:0]),
    .flit_in_valid(flit_in_valid[2:0]),
    .flit_in_data(flit_in_data[2:0]),
    .row_valid(row_valid[2:0]),
    .row_data(row_data[2:0]),
    .row_credit(row_credit[2:0]),
    .flit_lane_valid(flit_lane_valid[0]),
    .flit_lane_data(flit_lane_data[0]),
    .flit_lane_credit(flit_lane_credit[0]),
    .steer_valid(steer_valid[0]),
    .steer_data(steer_data[0]),
    .steer_target(steer_target[0]),
    .row_lane_valid(row_lane_valid[1:0]),
    .row_lane_data(row_lane_data[1:0]),
    .row_lane_credit(row_lane_credit[1:0])
  );

  cxe_branch #(
    .SLICES(3),
    .FLIT_OUT_WESTWARD(1'b0),
    .FLIT_IN_STAGES(FLIT_IN_STAGES_SOUTH_WEST),
    .ROW_STAGES(0),
    .ROW_FAR_REGISTER(1'b1),
    .FLIT_SINK_DEPTH(FLIT_SINK_DEPTH),
    .ROW_SINK_DEPTH(ROW_SINK_DEPTH)
  ) u_branch_south_west (
    .clk(clk_eng),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .flit_out_valid(flit_out_valid[5:3]),
    .flit_out_data(flit_out_data[5:3]),
    .flit_out_credit(flit_out_credit[5:3]),
    .flit_in_valid(flit_in_valid[5:3]),
    .flit_in_data(flit_in_data[5:3]),
    .row_valid(row_valid[5:3]),
    .row_data(row_data[5:3]),
    .row_credit(row_credit[5:3]),
    .flit_lane_valid(flit_lane_valid[1]),
    .flit_lane_data(flit_lane_data[1]),
    .flit_lane_credit(flit_lane_credit[1]),
    .steer_valid(steer_valid[1]),
    .steer_data(steer_data[1]),
    .steer_target(steer_target[1]),
    .row_lane_valid(row_lane_valid[3:2]),
    .row_lane_data(row_lane_data[3:2]),
    .row_lane_credit(row_lane_credit[3:2])
  );

  cxe_branch #(
    .SLICES(2),
    .FLIT_OUT_WESTWARD(1'b1),
    .FLIT_IN_STAGES(FLIT_IN_STAGES_SOUTH_EAST),
    .ROW_STAGES(ROW_STAGES_SOUTH_EAST),
    .ROW_FAR_REGISTER(1'b0),
    .FLIT_SINK_DEPTH(FLIT_SINK_DEPTH),
    .ROW_SINK_DEPTH(FAR_ROW_SINK_DEPTH)
  ) u_branch_south_east (
    .clk(clk_eng),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .flit_out_valid(flit_out_valid[7:6]),
    .flit_out_data(flit_out_data[7:6]),
    .flit_out_credit(flit_out_credit[7:6]),
    .flit_in_valid(flit_in_valid[7:6]),
    .flit_in_data(flit_in_data[7:6]),
    .row_valid(row_valid[7:6]),
    .row_data(row_data[7:6]),
    .row_credit(row_credit[7:6]),
    .flit_lane_valid(flit_lane_valid[2]),
    .flit_lane_data(flit_lane_data[2]),
    .flit_lane_credit(flit_lane_credit[2]),
    .steer_valid(steer_valid[2]),
    .steer_data(steer_data[2]),
    .steer_target(steer_target[2]),
    .row_lane_valid(row_lane_valid[4:4]),
    .row_lane_data(row_lane_data[4:4]),
    .row_lane_credit(row_lane_credit[4:4])
  );

  // NETWORK HUB
  logic net_out_valid_register;
  logic net_in_ready_register;

  cxe_net_out_merge #(
    .SINK_DEPTH(FLIT_SINK_DEPTH)
  ) u_net_out_merge (
    .clk(clk_eng),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .lane_valid(flit_lane_valid),
    .lane_data(flit_lane_data),
    .lane_credit(flit_lane_credit),
    .net_out_valid(net_out_valid_register),
    .net_out_ready(net_out_ready),
    .net_out_data(net_out_data)
  );

  cxe_net_in_steer u_net_in_steer (
    .clk(clk_eng),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .net_in_valid(net_in_valid),
    .net_in_ready(net_in_ready_register),
    .net_in_data(net_in_data),
    .lane_valid(steer_valid),
    .lane_data(steer_data),
    .lane_target(steer_target),
    .flit_in_credit(flit_in_credit)
  );

  // HOST-OUT
  logic host_out_valid_register;

  cxe_host_out #(
    .SINK_DEPTH(ROW_SINK_DEPTH),
    .FAR_SINK_DEPTH(FAR_ROW_SINK_DEPTH),
    .FAR_LANES(5'b10000)
  ) u_host_out (
    .clk(clk_eng),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .lane_valid(row_lane_valid),
    .lane_data(row_lane_data),
    .lane_credit(row_lane_credit),
    .status_valid(status_valid),
    .status_data(status_data),
    .status_taken(status_taken),
    .status_sent(status_sent),
    .flush_done_count(flush_done_count),
    .host_out_tvalid(host_out_valid_register),
    .host_out_tready(host_out_tready),
    .host_out_tdata(host_out_tdata),
    .host_out_tuser(host_out_tuser)
  );

  // PORT HANDSHAKE GATING
  // These registers clear only on a clock edge, so the engine reset holds them low at the pins. The
  // engine reset synchronizer's output drives these gates, away from the engine's reset tree.
  assign host_in_tready = hub_ready && port_rst_n;
  assign net_in_ready = net_in_ready_register && port_rst_n;
  assign host_out_tvalid = host_out_valid_register && port_rst_n;
  assign net_out_valid = net_out_valid_register && port_rst_n;
  assign host_out_tlast = 1'b1;

endmodule
