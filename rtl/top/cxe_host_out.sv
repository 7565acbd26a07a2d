// Host-out packer that fills beats of three row slots and inserts status beats.
module cxe_host_out #(
  parameter int SINK_DEPTH = 4,
  parameter int FAR_SINK_DEPTH = 5,             // sinks of lanes with a lane register
  parameter logic [4:0] FAR_LANES = 5'b10000,
  localparam int LANES = 5,
  localparam int ITEM_BITS = cxe_pkg::ROW_LANE_BITS - 1,
  localparam int DATA_BITS = cxe_pkg::HOST_DATA_BITS,
  localparam int ROW_BITS = cxe_pkg::ROW_BITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0][ITEM_BITS-1:0] lane_data,
  output logic [LANES-1:0] lane_credit,

  input  logic status_valid,
  input  logic [175:0] status_data,
  output logic status_taken,
  output logic status_sent,
  output logic [2:0] flush_done_count,

  output logic host_out_tvalid,
  input  logic host_out_tready,
  output logic [DATA_BITS-1:0] host_out_tdata,
  output logic host_out_tuser
);

  import cxe_pkg::*;

  // LANE SINKS
  // A sink shows its head as up to three entries with a one-hot select, so the far sink's head needs no
  // register that the pop loads. The far sink returns its lane credit when a row enters its head entries.
  localparam int ENTRIES = 3;
  logic [LANES-1:0][ENTRIES-1:0][ITEM_BITS-1:0] entry;
  logic [LANES-1:0][ENTRIES-1:0] head_select;
  logic [LANES-1:0][1:0] head_kind;
  logic [LANES-1:0] filled;
  logic [LANES-1:0] has_row;
  logic [LANES-1:0] has_marker;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] freed;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sink
    if (FAR_LANES[lane]) begin : g_far
      cxe_far_row_sink #(
        .WIDTH(ITEM_BITS),
        .DEPTH(FAR_SINK_DEPTH)
      ) u_sink (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .push(lane_valid[lane]),
        .push_data(lane_data[lane]),
        .credit(freed[lane]),
        .pop(pop[lane]),
        .head_valid(filled[lane]),
        .entry(entry[lane]),
        .head_select(head_select[lane])
      );
    end else begin : g_near
      cxe_row_sink #(
        .WIDTH(ITEM_BITS),
        .DEPTH(SINK_DEPTH)
      ) u_sink (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .push(lane_valid[lane]),
        .push_data(lane_data[lane]),
        .pop(pop[lane]),
        .head_valid(filled[lane]),
        .head(entry[lane][0])
      );

      assign entry[lane][ENTRIES-1:1] = '0;
      assign head_select[lane] = ENTRIES'(1);
      assign freed[lane] = pop[lane];
    end

    always_comb begin
      head_kind[lane] = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        head_kind[lane] = head_kind[lane] | ({2{head_select[lane][index]}} & entry[lane][index][ROW_BITS +: 2]);
      end
    end

    assign has_marker[lane] = filled[lane] && (head_kind[lane] == ROW_FLUSH_DONE);
    assign has_row[lane] = filled[lane] && !has_marker[lane];
  end

  // The credits cross the spine, so they leave from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= '0;
    end else begin
      lane_credit <= freed;
    end
  end

  // FLUSH-DONE MARKERS
  // Markers leave their sink as soon as they reach the head and are only counted.
  always_comb begin
    flush_done_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      flush_done_count = flush_done_count + 3'(has_marker[lane]);
    end
  end

  // SLOT SELECTION
  // A rotating schedule lists the sinks that carry two slices twice, so every slice gets an equal share of the
  // slots. A beat takes at most one row from a sink, so each slice keeps its order.
  localparam int TURNS = 8;
  localparam logic [TURNS-1:0][2:0] SCHEDULE = {3'd3, 3'd4, 3'd2, 3'd0, 3'd1, 3'd4, 3'd2, 3'd0};
  logic stage_ready;
  logic [2:0] first_turn;
  logic [2:0] next_first_turn;
  logic [LANES-1:0] take_row;
  logic [ROWS_PER_BEAT-1:0][LANES-1:0] slot_select;  // one-hot lane for each filled slot
  logic [1:0] slots_used;
  logic [DATA_BITS-1:0] row_beat;
  logic pack_rows;

  assign pack_rows = stage_ready && !status_valid;

  always_comb begin
    take_row = '0;
    slot_select = '0;
    slots_used = '0;
    next_first_turn = first_turn;
    for (int step = 0; step < TURNS; step++) begin
      logic [2:0] turn;
      logic [2:0] lane;
      turn = first_turn + 3'(step);
      lane = SCHEDULE[turn];
      if (pack_rows && has_row[lane] && !take_row[lane] && slots_used != 2'(ROWS_PER_BEAT)) begin
        take_row[lane] = 1'b1;
        slot_select[slots_used][lane] = 1'b1;
        slots_used = slots_used + 1'b1;
        next_first_turn = turn + 1'b1;
      end
    end
  end

  // SLOT DATA
  // The schedule only decides the selects, so each slot is a single AND-OR over the head entries.
  always_comb begin
    row_beat = '0;
    for (int slot = 0; slot < ROWS_PER_BEAT; slot++) begin
      logic [ITEM_BITS-1:0] item;
      item = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < ENTRIES; index++) begin
          item = item | ({ITEM_BITS{slot_select[slot][lane] && head_select[lane][index]}} & entry[lane][index]);
        end
      end
      row_beat[ROW_BITS*slot +: ROW_BITS] = item[ROW_BITS-1:0];
      row_beat[ROWS_PER_BEAT*ROW_BITS + 8*slot +: 8] = {item[ITEM_BITS-1:ROW_BITS], slot_select[slot] != '0};
    end
  end

  assign pop = take_row | has_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_turn <= '0;
    end else begin
      first_turn <= next_first_turn;
    end
  end

  // STATUS BEATS
  logic beat_valid;
  logic [DATA_BITS:0] beat;

  assign status_taken = status_valid && stage_ready;
  assign beat_valid = status_taken || (take_row != '0);
  assign beat = status_valid ? {1'b1, DATA_BITS'(status_data)} : {1'b0, row_beat};

  // HOST-OUT REGISTER
  logic port_sent;

  cxe_output_stage #(
    .WIDTH(DATA_BITS + 1)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(beat_valid),
    .in_data(beat),
    .in_ready(stage_ready),
    .port_valid(host_out_tvalid),
    .port_data({host_out_tuser, host_out_tdata}),
    .port_ready(host_out_tready),
    .port_sent(port_sent)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sent <= 1'b0;
    end else begin
      status_sent <= port_sent && host_out_tuser;
    end
  end

endmodule
