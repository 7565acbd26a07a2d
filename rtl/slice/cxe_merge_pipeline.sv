// Merge pipeline shared by the send and receive tables, from issue to table write.
module cxe_merge_pipeline
  import cxe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        check_rst_n,        // the slice's reset port, for the checks only
  input  logic                        test_mode,
  input  logic [SLICE_BITS-1:0]       slice_id,
  input  logic                        record_valid,
  input  logic [RECORD_PORT_BITS-1:0] record_item,
  output logic                        record_pop,
  input  logic                        record_arrival,     // for the latency check only
  input  logic                        receive_valid,
  input  logic [118:0]                receive_item,
  output logic                        receive_ready,
  input  logic                        flush_valid,
  input  logic [CONTEXT_BITS-1:0]     flush_context,
  input  logic                        victim_can_reserve,
  output logic                        victim_reserve,
  output logic                        victim_unreserve,
  output logic                        victim_push,
  output logic [170:0]                victim_item,
  input  logic                        row_can_reserve,
  output logic                        row_reserve,
  output logic                        row_unreserve,
  output logic                        row_push,
  output logic [163:0]                row_item,
  output logic [CONTEXTS-1:0]         send_context_busy,
  output logic [CONTEXTS-1:0]         recv_context_busy
);

  // With two adder lanes a record takes two passes, so each table issues at most
  // every other slot and stage W moves two cycles later.
  localparam int PASSES = (ADDER_LANES == 2) ? 2 : 1;
  localparam int ADD_STAGES = 1 + 2 * PASSES;
  localparam int FORWARD_STAGE = ADD_STAGES - 1;
  localparam int PENDING = ADD_STAGES + 3;
  localparam int LATENCY_LIMIT = 5 + ADD_STAGES;

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_DRAIN = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;

  localparam logic [1:0] MODE_ADD = 2'd0;
  localparam logic [1:0] MODE_COPY = 2'd1;
  localparam logic [1:0] MODE_KEEP = 2'd2;
  localparam logic [1:0] MODE_ZERO = 2'd3;

  typedef struct packed {
    logic                    valid;
    logic                    receive;
    logic [1:0]              kind;
    logic                    forward;     // take the entry from stage W in stage C
    logic                    tracked;
    logic [INDEX_BITS-1:0]   index;
    logic [CONTEXT_BITS-1:0] context_id;
    logic [KEY_BITS-1:0]     key;
    logic [LANES-1:0]        mask;
    logic [VALUES_BITS-1:0]  values;
    logic [RANK_BITS-1:0]    rank;        // destination, or source of a run end
    logic [1:0]              row_kind;
  } issue_op_t;

  typedef struct packed {
    logic                    valid;
    logic                    receive;
    logic                    table_op;
    logic                    tracked;
    logic [INDEX_BITS-1:0]   index;
    logic                    update;
    logic                    write_sram;
    logic                    entry_valid;
    logic [TAG_BITS-1:0]     tag;
    logic                    count_up;
    logic [CONTEXT_BITS-1:0] count_up_context;
    logic                    count_down;
    logic [CONTEXT_BITS-1:0] count_down_context;
  } write_op_t;

  typedef struct packed {
    logic                    emit;
    logic                    marker;
    logic [1:0]              row_kind;
    logic [CONTEXT_BITS-1:0] context_id;
    logic [KEY_BITS-1:0]     key;
    logic [RANK_BITS-1:0]    rank;
  } emit_t;

  function automatic logic index_match(input logic valid, input logic table_op, input logic receive,
                                       input logic [INDEX_BITS-1:0] index, input logic want_receive,
                                       input logic [INDEX_BITS-1:0] want_index);
    return valid & table_op & (receive == want_receive) & (index == want_index);
  endfunction

  issue_op_t issue;
  issue_op_t r_op;
  issue_op_t c_op;
  write_op_t add_stage [1:ADD_STAGES];
  write_op_t w_op;
  logic [SUMS_BITS-1:0] w_sums;

  // SLOT PARITY
  logic slot_receive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_receive <= 1'b0;
    end else begin
      slot_receive <= ~slot_receive;
    end
  end

  // DRAIN AND FLUSH STATE
  slice_record_t record;
  logic                   send_drain_active;
  logic [RANK_BITS-1:0]   send_drain_rank;
  logic                   drain_start;
  logic                   send_step_valid;
  logic [INDEX_BITS-1:0]  send_step_index;
  logic                   send_scan_finished;
  logic                   flush_command;
  logic [CONTEXT_BITS-1:0] flush_command_context;
  logic                   flush_active;
  logic [CONTEXT_BITS-1:0] flush_active_context;
  logic                   flush_step_valid;
  logic [INDEX_BITS-1:0]  flush_step_index;
  logic                   flush_scan_finished;

  assign record = record_item;
  assign drain_start = ~send_drain_active & record_valid & record.run_end;

  // SEND CANDIDATE
  logic                  send_is_marker;
  logic                  send_candidate;
  logic [INDEX_BITS-1:0] send_index;
  logic                  send_hold;
  logic                  send_forward;
  logic                  send_blocked;
  logic                  send_issue;

  assign send_is_marker = send_drain_active & send_scan_finished;
  assign send_candidate = send_drain_active ? (send_step_valid | send_scan_finished) : (record_valid & ~record.run_end);
  assign send_index = send_drain_active ? send_step_index : record.index;

  // RECEIVE CANDIDATES
  logic                  unpack_run_end;
  logic [RANK_BITS-1:0]  unpack_source;
  logic [CONTEXT_BITS-1:0] unpack_context;
  logic [KEY_BITS-1:0]   unpack_key;
  logic [INDEX_BITS-1:0] unpack_index;
  logic [LANES-1:0]      unpack_mask;
  logic [VALUES_BITS-1:0] unpack_values;
  logic                  flush_is_marker;
  logic                  flush_hold;
  logic                  flush_forward;
  logic                  flush_ready;
  logic                  unpack_hold;
  logic                  unpack_forward;
  logic                  unpack_ready;
  logic                  prefer_flush;
  logic                  choose_flush;
  logic                  receive_blocked;
  logic                  receive_slot_open;
  logic                  receive_issue;

  assign {unpack_run_end, unpack_source, unpack_context, unpack_key, unpack_index, unpack_mask, unpack_values} = receive_item;
  assign flush_is_marker = flush_active & flush_scan_finished;

  // INDEX HAZARDS
  // A same-table operation issued two cycles earlier (four as well with two passes)
  // holds the candidate for a slot; one issued just before that is in W when the
  // candidate reaches C, so its entry is forwarded instead of the SRAM read.
  always_comb begin
    send_hold = index_match(c_op.valid, c_op.kind != KIND_MARKER, c_op.receive, c_op.index, 1'b0, send_index);
    flush_hold = index_match(c_op.valid, c_op.kind != KIND_MARKER, c_op.receive, c_op.index, 1'b1, flush_step_index);
    unpack_hold = index_match(c_op.valid, c_op.kind != KIND_MARKER, c_op.receive, c_op.index, 1'b1, unpack_index);
    for (int stage = 2; stage < FORWARD_STAGE; stage += 2) begin
      send_hold |= index_match(add_stage[stage].valid, add_stage[stage].table_op, add_stage[stage].receive,
                               add_stage[stage].index, 1'b0, send_index);
      flush_hold |= index_match(add_stage[stage].valid, add_stage[stage].table_op, add_stage[stage].receive,
                                add_stage[stage].index, 1'b1, flush_step_index);
      unpack_hold |= index_match(add_stage[stage].valid, add_stage[stage].table_op, add_stage[stage].receive,
                                 add_stage[stage].index, 1'b1, unpack_index);
    end
    send_forward = index_match(add_stage[FORWARD_STAGE].valid, add_stage[FORWARD_STAGE].table_op,
                               add_stage[FORWARD_STAGE].receive, add_stage[FORWARD_STAGE].index, 1'b0, send_index);
    flush_forward = index_match(add_stage[FORWARD_STAGE].valid, add_stage[FORWARD_STAGE].table_op,
                                add_stage[FORWARD_STAGE].receive, add_stage[FORWARD_STAGE].index, 1'b1, flush_step_index);
    unpack_forward = index_match(add_stage[FORWARD_STAGE].valid, add_stage[FORWARD_STAGE].table_op,
                                 add_stage[FORWARD_STAGE].receive, add_stage[FORWARD_STAGE].index, 1'b1, unpack_index);
  end

  // ISSUE
  // A send operation needs a victim entry and a receive operation a row entry,
  // reserved here, so nothing stalls after Q.
  assign send_blocked = (PASSES == 2) & c_op.valid & ~c_op.receive;
  assign receive_blocked = (PASSES == 2) & c_op.valid & c_op.receive;

  assign send_issue = ~slot_receive & ~send_blocked & victim_can_reserve & send_candidate & (send_is_marker | ~send_hold);

  assign flush_ready = flush_active & (flush_is_marker | (flush_step_valid & ~flush_hold));
  assign unpack_ready = receive_valid & (unpack_run_end | ~unpack_hold);
  assign choose_flush = flush_ready & (prefer_flush | ~unpack_ready);
  assign receive_slot_open = slot_receive & ~receive_blocked & row_can_reserve;
  assign receive_issue = receive_slot_open & (flush_ready | unpack_ready);
  assign receive_ready = receive_slot_open & unpack_ready & ~choose_flush;

  assign record_pop = drain_start | (send_issue & ~send_drain_active);
  assign victim_reserve = send_issue;
  assign row_reserve = receive_issue;

  logic latency_waiting;

  always_comb begin
    issue = '0;
    if (send_issue) begin
      issue.valid = 1'b1;
      issue.receive = 1'b0;
      issue.mask = '1;
      if (send_is_marker) begin
        issue.kind = KIND_MARKER;
        issue.rank = send_drain_rank;
      end else if (send_drain_active) begin
        issue.kind = KIND_DRAIN;
        issue.index = send_step_index;
        issue.rank = send_drain_rank;
        issue.forward = send_forward;
      end else begin
        issue.kind = KIND_RECORD;
        issue.index = record.index;
        issue.context_id = record.context_id;
        issue.key = record.key;
        issue.values = record.values;
        issue.rank = record.dest;
        issue.forward = send_forward;
        issue.tracked = latency_waiting;
      end
    end else if (receive_issue) begin
      issue.valid = 1'b1;
      issue.receive = 1'b1;
      if (choose_flush) begin
        issue.context_id = flush_active_context;
        if (flush_is_marker) begin
          issue.kind = KIND_MARKER;
          issue.row_kind = ROW_FLUSH_DONE;
        end else begin
          issue.kind = KIND_DRAIN;
          issue.index = flush_step_index;
          issue.forward = flush_forward;
        end
      end else if (unpack_run_end) begin
        issue.kind = KIND_MARKER;
        issue.row_kind = ROW_RUN_END;
        issue.rank = unpack_source;
      end else begin
        issue.kind = KIND_RECORD;
        issue.index = unpack_index;
        issue.context_id = unpack_context;
        issue.key = unpack_key;
        issue.mask = unpack_mask;
        issue.values = unpack_values;
        issue.forward = unpack_forward;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_drain_active <= 1'b0;
      send_drain_rank <= '0;
      flush_command <= 1'b0;
      flush_command_context <= '0;
      flush_active <= 1'b0;
      flush_active_context <= '0;
      prefer_flush <= 1'b0;
    end else begin
      if (drain_start) begin
        send_drain_active <= 1'b1;
        send_drain_rank <= record.dest;
      end else if (send_issue && send_is_marker) begin
        send_drain_active <= 1'b0;
      end
      flush_command <= flush_valid;
      flush_command_context <= flush_context;
      if (flush_command) begin
        flush_active <= 1'b1;
        flush_active_context <= flush_command_context;
      end else if (receive_issue && choose_flush && flush_is_marker) begin
        flush_active <= 1'b0;
      end
      if (receive_issue) begin
        prefer_flush <= ~choose_flush;
      end
    end
  end

  // DRAIN SCANS
  // An entry that an operation in flight will create counts as valid for the scan.
  logic [PENDING-1:0]            send_pending_valid;
  logic [PENDING-1:0]            receive_pending_valid;
  logic [INDEX_BITS*PENDING-1:0] pending_index;

  always_comb begin
    send_pending_valid[0] = r_op.valid & ~r_op.receive & (r_op.kind == KIND_RECORD);
    receive_pending_valid[0] = r_op.valid & r_op.receive & (r_op.kind == KIND_RECORD);
    pending_index[0 +: INDEX_BITS] = r_op.index;
    send_pending_valid[1] = c_op.valid & ~c_op.receive & (c_op.kind == KIND_RECORD);
    receive_pending_valid[1] = c_op.valid & c_op.receive & (c_op.kind == KIND_RECORD);
    pending_index[INDEX_BITS +: INDEX_BITS] = c_op.index;
    for (int stage = 1; stage <= ADD_STAGES; stage++) begin
      send_pending_valid[stage+1] = add_stage[stage].valid & ~add_stage[stage].receive & add_stage[stage].write_sram;
      receive_pending_valid[stage+1] = add_stage[stage].valid & add_stage[stage].receive & add_stage[stage].write_sram;
      pending_index[INDEX_BITS*(stage+1) +: INDEX_BITS] = add_stage[stage].index;
    end
    send_pending_valid[PENDING-1] = w_op.valid & ~w_op.receive & w_op.write_sram;
    receive_pending_valid[PENDING-1] = w_op.valid & w_op.receive & w_op.write_sram;
    pending_index[INDEX_BITS*(PENDING-1) +: INDEX_BITS] = w_op.index;
  end

  logic [255:0] send_entry_valid;
  logic [255:0] receive_entry_valid;

  cxe_drain_scan #(.PENDING(PENDING)) u_send_scan (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (drain_start),
    .entry_valid   (send_entry_valid),
    .pending_valid (send_pending_valid),
    .pending_index (pending_index),
    .step_taken    (send_issue & send_drain_active & send_step_valid),
    .step_valid    (send_step_valid),
    .step_index    (send_step_index),
    .finished      (send_scan_finished)
  );

  cxe_drain_scan #(.PENDING(PENDING)) u_flush_scan (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (flush_command),
    .entry_valid   (receive_entry_valid),
    .pending_valid (receive_pending_valid),
    .pending_index (pending_index),
    .step_taken    (receive_issue & choose_flush & flush_step_valid),
    .step_valid    (flush_step_valid),
    .step_index    (flush_step_index),
    .finished      (flush_scan_finished)
  );

  // MERGE STAGE CLOCK
  logic merge_clk;
  logic stages_busy;

  always_comb begin
    stages_busy = r_op.valid | c_op.valid | w_op.valid;
    for (int stage = 1; stage <= ADD_STAGES; stage++) begin
      stages_busy |= add_stage[stage].valid;
    end
  end

  cxe_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (~rst_n | stages_busy | record_valid | receive_valid | send_drain_active | flush_active),
    .test_enable (test_mode),
    .gated_clk   (merge_clk)
  );

  // STAGE R
  logic c_entry_valid;

  // Only the valid bits of the stage registers are reset.
  always_ff @(posedge merge_clk) begin
    r_op <= issue;
    c_op <= r_op;
    if (!rst_n) begin
      r_op.valid <= 1'b0;
      c_op.valid <= 1'b0;
    end
  end

  always_ff @(posedge merge_clk) begin
    c_entry_valid <= r_op.receive ? receive_entry_valid[r_op.index] : send_entry_valid[r_op.index];
  end

  // STAGE C
  logic [TAG_BITS-1:0]  send_read_tag;
  logic [SUMS_BITS-1:0] send_read_sums;
  logic [TAG_BITS-1:0]  receive_read_tag;
  logic [SUMS_BITS-1:0] receive_read_sums;
  logic                 entry_valid;
  logic [TAG_BITS-1:0]  entry_tag;
  logic [SUMS_BITS-1:0] entry_sums;
  logic [TAG_BITS-1:0]  record_tag;
  logic                 is_record;
  logic                 is_drain;
  logic                 is_marker;
  logic                 hit;
  logic                 evict;
  logic                 remove;
  write_op_t            c_write;
  emit_t                c_emit;
  logic [2*LANES-1:0]   c_mode;

  // Stage C only selects between the SRAM and W and compares one tag.
  assign entry_valid = c_op.forward ? w_op.entry_valid : c_entry_valid;
  assign entry_tag = c_op.forward ? w_op.tag : (c_op.receive ? receive_read_tag : send_read_tag);
  assign entry_sums = c_op.forward ? w_sums : (c_op.receive ? receive_read_sums : send_read_sums);
  assign record_tag = {c_op.context_id, c_op.key};

  assign is_record = c_op.kind == KIND_RECORD;
  assign is_drain = c_op.kind == KIND_DRAIN;
  assign is_marker = c_op.kind == KIND_MARKER;
  assign hit = is_record & entry_valid & (entry_tag == record_tag);
  assign evict = is_record & entry_valid & ~hit;
  assign remove = is_drain & entry_valid & (~c_op.receive | (entry_tag[TAG_BITS-1 -: CONTEXT_BITS] == c_op.context_id));

  always_comb begin
    c_write.valid = c_op.valid;
    c_write.receive = c_op.receive;
    c_write.table_op = ~is_marker;
    c_write.tracked = c_op.tracked;
    c_write.index = c_op.index;
    c_write.update = is_record | remove;
    c_write.write_sram = is_record;
    c_write.entry_valid = is_record | (is_drain & entry_valid & ~remove);
    c_write.tag = is_record ? record_tag : entry_tag;
    c_write.count_up = is_record & ~hit;
    c_write.count_up_context = c_op.context_id;
    c_write.count_down = evict | remove;
    c_write.count_down_context = entry_tag[TAG_BITS-1 -: CONTEXT_BITS];

    c_emit.emit = evict | remove | is_marker;
    c_emit.marker = is_marker;
    c_emit.rank = c_op.rank;
    if (is_marker) begin
      c_emit.row_kind = c_op.row_kind;
      c_emit.context_id = c_op.context_id;
      c_emit.key = (c_op.receive && c_op.row_kind == ROW_RUN_END) ? {21'd0, slice_id, c_op.rank} : '0;
    end else begin
      c_emit.row_kind = is_drain ? ROW_FLUSH : ROW_EVICTION;
      c_emit.context_id = entry_tag[TAG_BITS-1 -: CONTEXT_BITS];
      c_emit.key = entry_tag[KEY_BITS-1:0];
    end

    // Masked receive lanes add nothing, and start at +0 in a new entry.
    for (int lane = 0; lane < LANES; lane++) begin
      if (!is_record) begin
        c_mode[2*lane +: 2] = MODE_KEEP;
      end else if (!c_op.receive || c_op.mask[lane]) begin
        c_mode[2*lane +: 2] = hit ? MODE_ADD : MODE_COPY;
      end else begin
        c_mode[2*lane +: 2] = hit ? MODE_KEEP : MODE_ZERO;
      end
    end
  end

  // STAGE A1: VICTIMS AND ROWS LEAVE, ADDERS START
  emit_t                  a1_emit;
  logic [2*LANES-1:0]     a1_mode;
  logic [SUMS_BITS-1:0]   a1_base;
  logic [VALUES_BITS-1:0] a1_addend;

  always_ff @(posedge merge_clk) begin
    add_stage[1] <= c_write;
    if (!rst_n) begin
      add_stage[1].valid <= 1'b0;
    end
  end

  always_ff @(posedge merge_clk) begin
    a1_emit <= c_emit;
    a1_mode <= c_mode;
    a1_base <= entry_sums;
    a1_addend <= c_op.values;
  end

  assign victim_push = add_stage[1].valid & ~add_stage[1].receive & a1_emit.emit;
  assign victim_unreserve = add_stage[1].valid & ~add_stage[1].receive & ~a1_emit.emit;
  assign victim_item = {a1_emit.marker, a1_emit.rank, a1_emit.context_id, a1_emit.key,
                        a1_emit.marker ? {SUMS_BITS{1'b0}} : a1_base};

  assign row_push = add_stage[1].valid & add_stage[1].receive & a1_emit.emit;
  assign row_unreserve = add_stage[1].valid & add_stage[1].receive & ~a1_emit.emit;
  assign row_item = {a1_emit.context_id, a1_emit.row_kind,
                     a1_emit.marker ? {SUMS_BITS{1'b0}} : a1_base, a1_emit.key};

  cxe_merge_adder u_adder (
    .clk       (merge_clk),
    .start     (add_stage[1].valid),
    .lane_mode (a1_mode),
    .base      (a1_base),
    .addend    (a1_addend),
    .sums      (w_sums)
  );

  // STAGES A2 TO W
  always_ff @(posedge merge_clk) begin
    for (int stage = 2; stage <= ADD_STAGES; stage++) begin
      add_stage[stage] <= add_stage[stage-1];
    end
    w_op <= add_stage[ADD_STAGES];
    if (!rst_n) begin
      for (int stage = 2; stage <= ADD_STAGES; stage++) begin
        add_stage[stage].valid <= 1'b0;
      end
      w_op.valid <= 1'b0;
    end
  end

  // TABLES
  cxe_merge_table u_send_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .check_rst_n        (check_rst_n),
    .test_mode          (test_mode),
    .read_enable        (r_op.valid & ~r_op.receive & (r_op.kind != KIND_MARKER)),
    .read_index         (r_op.index),
    .read_tag           (send_read_tag),
    .read_sums          (send_read_sums),
    .update             (w_op.valid & ~w_op.receive & w_op.update),
    .write_sram         (w_op.valid & ~w_op.receive & w_op.write_sram),
    .write_index        (w_op.index),
    .write_entry_valid  (w_op.entry_valid),
    .write_tag          (w_op.tag),
    .write_sums         (w_sums),
    .count_up           (w_op.count_up),
    .count_up_context   (w_op.count_up_context),
    .count_down         (w_op.count_down),
    .count_down_context (w_op.count_down_context),
    .entry_valid        (send_entry_valid),
    .context_busy       (send_context_busy)
  );

  cxe_merge_table u_receive_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .check_rst_n        (check_rst_n),
    .test_mode          (test_mode),
    .read_enable        (r_op.valid & r_op.receive & (r_op.kind != KIND_MARKER)),
    .read_index         (r_op.index),
    .read_tag           (receive_read_tag),
    .read_sums          (receive_read_sums),
    .update             (w_op.valid & w_op.receive & w_op.update),
    .write_sram         (w_op.valid & w_op.receive & w_op.write_sram),
    .write_index        (w_op.index),
    .write_entry_valid  (w_op.entry_valid),
    .write_tag          (w_op.tag),
    .write_sums         (w_sums),
    .count_up           (w_op.count_up),
    .count_up_context   (w_op.count_up_context),
    .count_down         (w_op.count_down),
    .count_down_context (w_op.count_down_context),
    .entry_valid        (receive_entry_valid),
    .context_busy       (recv_context_busy)
  );

  // LATENCY CHECK
  // A record that arrives with nothing ahead of it and is never refused a send
  // slot must reach W within LATENCY_LIMIT cycles of its arrival at the port.
  logic       latency_tracking;
  logic       latency_contended;
  logic [3:0] latency_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_tracking <= 1'b0;
      latency_waiting <= 1'b0;
      latency_contended <= 1'b0;
      latency_age <= 4'd0;
    end else if (!latency_tracking) begin
      if (record_arrival && !send_drain_active) begin
        latency_tracking <= 1'b1;
        latency_waiting <= 1'b1;
        latency_contended <= 1'b0;
        latency_age <= 4'd1;
      end
    end else begin
      if (latency_age != 4'hF) begin
        latency_age <= latency_age + 4'd1;
      end
      if (latency_waiting && !slot_receive) begin
        latency_waiting <= ~send_issue;
        latency_contended <= latency_contended | ~send_issue;
      end
      if (w_op.valid && w_op.tracked) begin
        latency_tracking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_rst_n && latency_tracking && w_op.valid && w_op.tracked && !latency_contended) begin
      assert (latency_age <= 4'(LATENCY_LIMIT));
    end
  end

endmodule
