`timescale 1ns/1ps

module lingcod_cxe_tb;
  import cxe_pkg::*;

  // BENCH SETTINGS
  localparam real DRIVE_DELAY_NS = 0.05;         // inputs change this long after an engine edge
  localparam int REF_RESET_CYCLES = 8;           // ordinary ref_rst_n length, reference cycles
  localparam int ENG_RESET_CYCLES = 16;          // ordinary eng_rst_n length, engine cycles
  localparam int REF_RESET_MIN = 2;              // minimum ref_rst_n length, reference cycles
  localparam int CLOCK_GOOD_REF_EDGES = 54;      // reference edges from ref_rst_n release to clock good
  localparam int ENG_RESET_MIN = 2;              // minimum eng_rst_n length, engine edges after the gate opens
  localparam int CASE_DEPTH = 16384;
  localparam int NUM_CASES = 12;
  localparam logic [7:0] TABLE_BASE = 8'h40;     // table ID of context c is TABLE_BASE + c
  localparam int HOST_RATE_TARGET = 3500;        // host-in records per 1000 cycles, all slices
  localparam int STATUS_BOUND = 200;             // engine cycles from a records' beat to the next status

  // Case folders written by the reference model. A case whose name starts with loopback runs with net_out looped to net_in.
  string case_names [NUM_CASES] = '{
    "basic", "evictions", "packing", "receive", "loopback", "config", "arithmetic", "short_runs",
    "random_sums", "unpacking", "flushes", "status_timing"
  };

  // CLOCKS AND PORTS
  real period_ns = 10.0;
  logic ref_clk = 1'b0;
  logic test_clk = 1'b0;
  logic ref_rst_n = 1'b1;
  logic eng_rst_n = 1'b1;
  logic pll_bypass = 1'b0;
  realtime ref_reset_time = 0.0;                // when ref_rst_n was last asserted
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_PORTS-1:0] scan_in = '0;
  wire [TOP_SCAN_PORTS-1:0] scan_out;
  wire eng_clk_west;
  wire eng_clk_notch;

  logic host_in_tvalid = 1'b0;
  wire host_in_tready;
  logic [511:0] host_in_tdata = '0;
  logic host_in_tlast = 1'b0;
  logic host_in_tuser = 1'b0;
  wire host_out_tvalid;
  logic host_out_tready = 1'b0;
  wire [511:0] host_out_tdata;
  wire host_out_tlast;
  wire host_out_tuser;
  wire net_out_valid;
  logic net_out_ready = 1'b0;
  wire [511:0] net_out_data;
  logic net_in_valid = 1'b0;
  wire net_in_ready;
  logic [511:0] net_in_data = '0;

  wire eng_clk = eng_clk_west;

  lingcod_cxe dut (
    .ref_clk(ref_clk),
    .test_clk(test_clk),
    .ref_rst_n(ref_rst_n),
    .eng_rst_n(eng_rst_n),
    .pll_bypass(pll_bypass),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .eng_clk_west(eng_clk_west),
    .eng_clk_notch(eng_clk_notch),
    .host_in_tvalid(host_in_tvalid),
    .host_in_tready(host_in_tready),
    .host_in_tdata(host_in_tdata),
    .host_in_tlast(host_in_tlast),
    .host_in_tuser(host_in_tuser),
    .host_out_tvalid(host_out_tvalid),
    .host_out_tready(host_out_tready),
    .host_out_tdata(host_out_tdata),
    .host_out_tlast(host_out_tlast),
    .host_out_tuser(host_out_tuser),
    .net_out_valid(net_out_valid),
    .net_out_ready(net_out_ready),
    .net_out_data(net_out_data),
    .net_in_valid(net_in_valid),
    .net_in_ready(net_in_ready),
    .net_in_data(net_in_data)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    forever begin
      #(period_ns / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  always #5 test_clk = ~test_clk;

  // HANDSHAKE MONITORS
  logic reset_seen = 1'b1;

  cxe_handshake_monitor u_host_in_monitor (
    .clk(eng_clk), .reset_seen(reset_seen), .port_id(0),
    .valid(host_in_tvalid), .ready(host_in_tready), .payload({host_in_tuser, host_in_tlast, host_in_tdata})
  );

  cxe_handshake_monitor u_host_out_monitor (
    .clk(eng_clk), .reset_seen(reset_seen), .port_id(1),
    .valid(host_out_tvalid), .ready(host_out_tready), .payload({host_out_tuser, host_out_tlast, host_out_tdata})
  );

  cxe_handshake_monitor u_net_in_monitor (
    .clk(eng_clk), .reset_seen(reset_seen), .port_id(2),
    .valid(net_in_valid), .ready(net_in_ready), .payload({2'b00, net_in_data})
  );

  cxe_handshake_monitor u_net_out_monitor (
    .clk(eng_clk), .reset_seen(reset_seen), .port_id(3),
    .valid(net_out_valid), .ready(net_out_ready), .payload({2'b00, net_out_data})
  );

  // TYPES
  typedef struct packed {
    logic [511:0] data;
    logic last;
    logic user;
    logic [15:0] gap;
    logic [15:0] wait_status;    // FFFF: no wait, else index of the status whose reports come first
    logic [3:0] expect_result;   // F: any result
    logic check_busy;
    logic [7:0] expect_busy;     // {send, receive}
    logic check_dropped;
  } host_beat_t;

  typedef struct packed {
    logic [511:0] flit;
    logic [15:0] gap;
  } net_beat_t;

  typedef struct packed {
    logic [31:0] key;
    logic [1:0] ctx;
    logic [3:0] mask;
    logic [63:0] values;
  } flit_record_t;

  typedef struct packed {
    logic [7:0] dest;
    logic [7:0] source;
    logic [31:0] seed;
  } run_expect_t;

  // RUN STATE
  string test_name = "";
  int errors = 0;
  longint edge_count = 0;
  int eng_low_edges = 0;
  longint watchdog_ns = 100000;
  logic [31:0] key_counter = 32'h0000_1000;

  // driver queues and port policy
  host_beat_t host_q [$];
  net_beat_t net_q [$];
  int host_gap = 0;
  bit host_armed = 0;
  bit host_offering = 0;
  int net_gap = 0;
  bit net_armed = 0;
  bit net_offering = 0;
  longint first_host_edge = 0;
  longint first_net_edge = 0;
  longint first_host_ready_edge = 0;
  longint first_net_ready_edge = 0;
  int host_out_ready_pct = 100;
  int net_out_ready_pct = 100;
  bit net_out_hold = 0;
  bit host_out_hold = 0;
  bit loopback = 0;
  bit vector_mode = 0;
  bit round_compare = 0;

  // configuration model
  logic [7:0] cfg_rank;
  logic [31:0] cfg_seed;
  logic [3:0] cfg_enable;
  logic [7:0] cfg_table [4];
  logic [31:0] cfg_dropped;
  logic [7:0] next_tag = 8'h01;

  // traffic model
  bit run_open = 0;
  run_expect_t run_current;
  run_expect_t expect_last [8][$];
  logic [7:0] expect_report [8][$];
  host_beat_t status_expect [$];
  int commands_outstanding = 0;
  bit flush_owed = 0;                           // a FLUSH is accepted and its status not yet sent
  logic [1:0] flush_owed_context;
  real send_expect [longint];
  real send_got [longint];
  real recv_expect [longint];
  real recv_got [longint];

  // counters
  longint host_records = 0;
  longint host_beats_taken = 0;
  longint net_in_records = 0;
  longint net_in_flits = 0;
  longint net_out_flits = 0;
  longint net_out_records = 0;
  longint net_out_last = 0;
  longint rows_eviction = 0;
  longint rows_flush = 0;
  longint reports_seen = 0;
  longint statuses_seen = 0;
  longint empty_row_beats = 0;
  longint reset_port_checks = 0;

  // run-end report timing of one watched slice and source
  logic [2:0] timed_slice = 3'd0;
  logic [7:0] timed_source = 8'hff;
  longint timed_flit_edge = -1;
  longint timed_report_edge = -1;

  // vector expectations
  logic [511:0] vector_net [8][$];
  logic [167:0] vector_rows [8][$];
  logic [511:0] vector_status [$];
  logic [127:0] vector_rows_before [$];        // rows of each slice listed before a status, 16 bits each
  logic [127:0] vector_wait_reports [$];       // run-end reports of each slice listed before a status
  int vector_rows_seen [8];
  int vector_reports_seen [8];

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL [%s] edge %0d at %0.3f ns: %s", test_name, edge_count, $realtime, message);
    end
  endfunction

  task automatic finish_run();
    longint total;
    total = errors + u_host_in_monitor.violations + u_host_out_monitor.violations
          + u_net_in_monitor.violations + u_net_out_monitor.violations;
    $display("bench %s: edges %0d, host records %0d, net_in records %0d, net_out flits %0d (records %0d), eviction rows %0d, flush rows %0d, reports %0d, statuses %0d",
             test_name, edge_count, host_records, net_in_records, net_out_flits, net_out_records,
             rows_eviction, rows_flush, reports_seen, statuses_seen);
    $display("bench %s: %0d port checks in reset, %0d row beats without a present slot", test_name, reset_port_checks, empty_row_beats);
    $display("FIGURE cycles %0d", edge_count);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #1000;
      if ($time > watchdog_ns * 1ns) begin
        fail($sformatf("watchdog at %0d ns: host queue %0d, net queue %0d, statuses owed %0d",
                       watchdog_ns, host_q.size(), net_q.size(), status_expect.size()));
        finish_run();
      end
    end
  end

  // NUMBER FORMATS
  function automatic real fp32_to_real(logic [31:0] value);
    logic [63:0] wide;
    if (value[30:23] == 8'h00) begin
      return 0.0;
    end
    if (value[30:23] == 8'hff) begin
      return 1.0e30;
    end
    wide = {value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'h0};
    return $bitstoreal(wide);
  endfunction

  function automatic real bf16_to_real(logic [15:0] value);
    return fp32_to_real({value, 16'h0000});
  endfunction

  // Exact for integers below 2**24, which is all the bench adds.
  function automatic logic [31:0] real_to_fp32(real value);
    logic [63:0] wide;
    if (value == 0.0) begin
      return 32'h0;
    end
    wide = $realtobits(value);
    return {wide[63], 8'(int'(wide[62:52]) - 1023 + 127), wide[51:29]};
  endfunction

  function automatic logic [15:0] fp32_to_bf16(logic [31:0] value);
    logic [15:0] upper;
    upper = value[31:16];
    if (value[30:23] == 8'hff && value[22:0] != 0) begin
      return 16'h7fc0;
    end
    if (value[15:0] > 16'h8000 || (value[15:0] == 16'h8000 && upper[0])) begin
      upper = upper + 16'd1;
    end
    return upper;
  endfunction

  function automatic logic [15:0] small_bf16(int number);
    return fp32_to_bf16(real_to_fp32(real'(number)));
  endfunction

  // HASH AND KEYS
  function automatic logic [2:0] slice_of(logic [31:0] key, logic [1:0] ctx, logic [31:0] seed);
    logic [10:0] hash;
    hash = cxe_hash(key, ctx, seed);
    return hash[2:0];
  endfunction

  function automatic logic [7:0] index_of(logic [31:0] key, logic [1:0] ctx, logic [31:0] seed);
    logic [10:0] hash;
    hash = cxe_hash(key, ctx, seed);
    return hash[10:3];
  endfunction

  // Keys are a bijection of a running counter, so no key ever repeats within a run of the bench.
  function automatic logic [31:0] fresh_key();
    key_counter = key_counter + 32'd1;
    return key_counter * 32'h9e37_79b1;
  endfunction

  function automatic logic [31:0] fresh_key_for(logic [2:0] slice, logic [1:0] ctx, logic [31:0] seed);
    logic [31:0] key;
    key = fresh_key();
    while (slice_of(key, ctx, seed) != slice) begin
      key = fresh_key();
    end
    return key;
  endfunction

  bit random_keys_used [logic [31:0]];

  function automatic logic [31:0] random_key();
    logic [31:0] key;
    do begin
      key = $urandom;
    end while (random_keys_used.exists(key));
    random_keys_used[key] = 1'b1;
    return key;
  endfunction

  function automatic longint send_index(logic [7:0] dest, logic [1:0] ctx, logic [31:0] key, int lane);
    return longint'({dest, ctx, key, 2'(lane)});
  endfunction

  function automatic longint recv_index(logic [1:0] ctx, logic [31:0] key, int lane);
    return longint'({8'h00, ctx, key, 2'(lane)});
  endfunction

  function automatic logic [63:0] small_values(int zero_pct);
    logic [63:0] values;
    for (int lane = 0; lane < 4; lane++) begin
      if ($urandom_range(99) < zero_pct) begin
        values[16*lane +: 16] = 16'h0000;
      end else begin
        values[16*lane +: 16] = small_bf16($urandom_range(1, 7));
      end
    end
    return values;
  endfunction

  // HOST-IN BEATS
  function automatic logic [127:0] record_slot(logic [31:0] key, logic [7:0] dest, logic [7:0] table_id, logic [63:0] values);
    logic [127:0] slot;
    slot = '0;
    slot[63:0] = values;
    slot[95:64] = key;
    slot[103:96] = dest;
    slot[111:104] = table_id;
    slot[112] = 1'b1;
    return slot;
  endfunction

  function automatic host_beat_t record_beat(logic [511:0] data, logic last, int gap);
    host_beat_t beat;
    beat = '0;
    beat.data = data;
    beat.last = last;
    beat.gap = 16'(gap);
    beat.wait_status = 16'hffff;
    beat.expect_result = 4'hf;
    return beat;
  endfunction

  function automatic host_beat_t command_beat(logic [3:0] opcode, logic [1:0] ctx, logic enable, logic [7:0] table_id,
                                              logic [7:0] rank, logic [31:0] seed, int expect_result);
    host_beat_t beat;
    beat = '0;
    beat.data[3:0] = opcode;
    beat.data[15:8] = next_tag;
    beat.data[17:16] = ctx;
    beat.data[24] = enable;
    beat.data[39:32] = table_id;
    beat.data[47:40] = rank;
    beat.data[95:64] = seed;
    beat.last = 1'b1;
    beat.user = 1'b1;
    beat.wait_status = 16'hffff;
    beat.expect_result = (expect_result < 0) ? 4'hf : 4'(expect_result);
    next_tag = next_tag + 8'd1;
    return beat;
  endfunction

  task automatic push_command(logic [3:0] opcode, logic [1:0] ctx, logic enable, logic [7:0] table_id,
                              logic [7:0] rank, logic [31:0] seed, int expect_result);
    host_q.push_back(command_beat(opcode, ctx, enable, table_id, rank, seed, expect_result));
  endtask

  task automatic push_checked_command(logic [3:0] opcode, logic [1:0] ctx, int expect_result, logic [7:0] busy);
    host_beat_t beat;
    beat = command_beat(opcode, ctx, 1'b0, 8'h00, 8'h00, 32'h0, expect_result);
    beat.check_busy = 1'b1;
    beat.expect_busy = busy;
    beat.check_dropped = 1'b1;
    host_q.push_back(beat);
  endtask

  // FLITS
  function automatic int key_bytes(logic [31:0] delta);
    if (delta < 32'h100) return 1;
    if (delta < 32'h1_0000) return 2;
    if (delta < 32'h100_0000) return 3;
    return 4;
  endfunction

  function automatic int record_bits(logic [31:0] delta, logic [3:0] mask);
    return 8 + 8 * key_bytes(delta) + 16 * $countones(mask);
  endfunction

  // Packs records from the front of the list into one flit and returns how many it took.
  function automatic int build_flit(logic [7:0] dest, logic [7:0] source, logic [2:0] slice, logic last,
                                    flit_record_t records [$], output logic [511:0] flit);
    int position;
    int count;
    int bytes;
    logic [31:0] previous;
    logic [31:0] delta;
    flit = '0;
    position = 32;
    count = 0;
    previous = 32'h0;
    while (count < records.size() && count < 15) begin
      delta = records[count].key - previous;
      if (position + record_bits(delta, records[count].mask) > 512) begin
        break;
      end
      bytes = key_bytes(delta);
      flit[position +: 8] = {records[count].ctx, 2'(bytes - 1), records[count].mask};
      position += 8;
      for (int b = 0; b < bytes; b++) begin
        flit[position +: 8] = delta[8*b +: 8];
        position += 8;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (records[count].mask[lane]) begin
          flit[position +: 16] = records[count].values[16*lane +: 16];
          position += 16;
        end
      end
      previous = records[count].key;
      count++;
    end
    flit[7:0] = dest;
    flit[15:8] = source;
    flit[18:16] = slice;
    flit[19] = (count == records.size()) ? last : 1'b0;
    flit[23:20] = 4'(count);
    return count;
  endfunction

  task automatic push_flits(logic [7:0] dest, logic [7:0] source, logic [2:0] slice, logic last,
                            flit_record_t records [$], int gap);
    logic [511:0] flit;
    int taken;
    net_beat_t beat;
    do begin
      taken = build_flit(dest, source, slice, last, records, flit);
      beat.flit = flit;
      beat.gap = 16'(gap);
      net_q.push_back(beat);
      repeat (taken) records.pop_front();
    end while (records.size() > 0);
  endtask

  // Returns the record count and leaves problem empty when the flit is well formed.
  function automatic int decode_flit(logic [511:0] flit, output flit_record_t records [15], output string problem);
    int count;
    int position;
    int bytes;
    logic [31:0] previous;
    logic [31:0] delta;
    logic [7:0] descriptor;
    problem = "";
    count = int'(flit[23:20]);
    position = 32;
    previous = 32'h0;
    if (flit[31:24] != 8'h00) begin
      problem = "reserved header bits set";
    end
    for (int i = 0; i < 15; i++) begin
      records[i] = '0;
    end
    for (int i = 0; i < count; i++) begin
      if (position + 8 > 512) begin
        problem = $sformatf("record %0d starts past the body", i);
        return i;
      end
      descriptor = flit[position +: 8];
      position += 8;
      bytes = int'(descriptor[5:4]) + 1;
      if (position + 8 * bytes + 16 * $countones(descriptor[3:0]) > 512) begin
        problem = $sformatf("record %0d runs past the body", i);
        return i;
      end
      delta = '0;
      for (int b = 0; b < bytes; b++) begin
        delta[8*b +: 8] = flit[position +: 8];
        position += 8;
      end
      if (key_bytes(delta) != bytes) begin
        problem = $sformatf("record %0d key field is %0d bytes for delta %h", i, bytes, delta);
      end
      if (descriptor[3:0] == 4'h0) begin
        problem = $sformatf("record %0d has no lane", i);
      end
      records[i].key = previous + delta;
      records[i].ctx = descriptor[7:6];
      records[i].mask = descriptor[3:0];
      for (int lane = 0; lane < 4; lane++) begin
        if (descriptor[lane]) begin
          records[i].values[16*lane +: 16] = flit[position +: 16];
          position += 16;
        end
      end
      previous = records[i].key;
    end
    for (int b = position; b < 512; b++) begin
      if (flit[b]) begin
        problem = $sformatf("bit %0d set after the last record", b);
        break;
      end
    end
    return count;
  endfunction

  // MODEL RESET
  task automatic model_reset();
    cfg_rank = 8'h00;
    cfg_seed = 32'h0;
    cfg_enable = 4'h0;
    for (int c = 0; c < 4; c++) begin
      cfg_table[c] = 8'h00;
    end
    cfg_dropped = 32'h0;
    run_open = 0;
    for (int s = 0; s < 8; s++) begin
      expect_last[s].delete();
      expect_report[s].delete();
    end
    status_expect.delete();
    commands_outstanding = 0;
    flush_owed = 0;
    send_expect.delete();
    send_got.delete();
    recv_expect.delete();
    recv_got.delete();
  endtask

  initial model_reset();

  // ref_rst_n resets the engine at once, eng_rst_n on the second engine edge.
  always @(negedge ref_rst_n) begin
    if (!vector_mode) begin
      model_reset();
    end
  end

  // ACCEPTED HOST-IN BEATS
  task automatic take_host_in(host_beat_t beat);
    longint index;
    logic [127:0] slot;
    logic [7:0] table_id;
    int ctx;
    if (commands_outstanding > 0) begin
      fail("host_in accepted a beat before the status of the previous command was sent");
    end
    host_beats_taken++;
    if (beat.user) begin
      commands_outstanding++;
      if (beat.data[3:0] == OP_FLUSH) begin
        flush_owed = 1;
        flush_owed_context = beat.data[17:16];
      end
      if (!vector_mode) begin
        status_expect.push_back(beat);
      end
      return;
    end
    for (int s = 0; s < 4; s++) begin
      slot = beat.data[128*s +: 128];
      if (!slot[112]) begin
        continue;
      end
      host_records++;
      if (vector_mode) begin
        continue;
      end
      if (!run_open) begin
        run_open = 1;
        run_current.dest = slot[103:96];
        run_current.source = cfg_rank;
        run_current.seed = cfg_seed;
        for (int sl = 0; sl < 8; sl++) begin
          expect_last[sl].push_back(run_current);
        end
      end
      table_id = slot[111:104];
      ctx = -1;
      for (int c = 3; c >= 0; c--) begin
        if (cfg_enable[c] && cfg_table[c] == table_id) begin
          ctx = c;
        end
      end
      if (ctx < 0) begin
        if (cfg_dropped != 32'hffff_ffff) begin
          cfg_dropped++;
        end
        continue;
      end
      for (int lane = 0; lane < 4; lane++) begin
        index = send_index(run_current.dest, 2'(ctx), slot[95:64], lane);
        send_expect[index] += bf16_to_real(slot[16*lane +: 16]);
      end
    end
    if (beat.last) begin
      run_open = 0;
    end
  endtask

  // ACCEPTED NET_IN FLITS
  task automatic take_net_in(logic [511:0] flit);
    longint index;
    flit_record_t records [15];
    string problem;
    int count;
    net_in_flits++;
    count = decode_flit(flit, records, problem);
    net_in_records += count;
    if (vector_mode) begin
      return;
    end
    if (problem != "") begin
      fail($sformatf("bench sent a malformed flit: %s", problem));
    end
    for (int i = 0; i < count; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (records[i].mask[lane]) begin
          index = recv_index(records[i].ctx, records[i].key, lane);
          recv_expect[index] += bf16_to_real(records[i].values[16*lane +: 16]);
        end
      end
    end
    if (flit[19]) begin
      expect_report[flit[18:16]].push_back(flit[15:8]);
      if (flit[18:16] == timed_slice && flit[15:8] == timed_source) begin
        timed_flit_edge = edge_count;
      end
    end
  endtask

  // ACCEPTED NET_OUT FLITS
  task automatic take_net_out(logic [511:0] flit);
    longint index;
    flit_record_t records [15];
    string problem;
    int count;
    logic [2:0] slice;
    run_expect_t run;
    net_beat_t looped;
    net_out_flits++;
    slice = flit[18:16];
    count = decode_flit(flit, records, problem);
    net_out_records += count;
    if (flit[19]) begin
      net_out_last++;
    end
    if (loopback && (vector_mode || flit[7:0] == cfg_rank)) begin
      looped.flit = flit;
      looped.gap = 16'h0;
      net_q.push_back(looped);
    end
    if (vector_mode) begin
      if (vector_net[slice].size() == 0) begin
        fail($sformatf("net_out flit of slice %0d not in the expected list: %h", slice, flit));
      end else begin
        if (flit !== vector_net[slice][0]) begin
          fail($sformatf("net_out flit of slice %0d differs\n  got      %h\n  expected %h", slice, flit, vector_net[slice][0]));
        end
        vector_net[slice].pop_front();
      end
      return;
    end
    if (problem != "") begin
      fail($sformatf("net_out flit of slice %0d malformed: %s: %h", slice, problem, flit));
    end
    if (expect_last[slice].size() == 0) begin
      fail($sformatf("net_out flit of slice %0d outside any run: %h", slice, flit));
      return;
    end
    run = expect_last[slice][0];
    if (flit[7:0] != run.dest || flit[15:8] != run.source) begin
      fail($sformatf("net_out flit of slice %0d has destination %0d and source %0d, expected %0d and %0d",
                     slice, flit[7:0], flit[15:8], run.dest, run.source));
    end
    for (int i = 0; i < count; i++) begin
      if (slice_of(records[i].key, records[i].ctx, run.seed) != slice) begin
        fail($sformatf("net_out key %h context %0d sent by slice %0d, hashes to slice %0d",
                       records[i].key, records[i].ctx, slice, slice_of(records[i].key, records[i].ctx, run.seed)));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (records[i].mask[lane]) begin
          if (records[i].values[16*lane+:15] == 15'h0) begin
            fail($sformatf("net_out key %h lane %0d is present with a zero value", records[i].key, lane));
          end
          index = send_index(run.dest, records[i].ctx, records[i].key, lane);
          send_got[index] += bf16_to_real(records[i].values[16*lane +: 16]);
        end
      end
    end
    if (flit[19]) begin
      expect_last[slice].pop_front();
    end
  endtask

  // ACCEPTED HOST-OUT BEATS
  task automatic take_status(logic [511:0] data);
    host_beat_t beat;
    logic [511:0] command;
    logic [3:0] opcode;
    logic [1:0] ctx;
    int expected;
    statuses_seen++;
    commands_outstanding--;
    flush_owed = 0;
    if (vector_mode) begin
      if (vector_status.size() == 0) begin
        fail($sformatf("status beat not in the expected list: %h", data[175:0]));
        return;
      end
      if (data !== vector_status[0]) begin
        fail($sformatf("status beat differs\n  got      %h\n  expected %h", data[175:0], vector_status[0][175:0]));
      end
      for (int s = 0; s < 8; s++) begin
        if (vector_rows_seen[s] < int'(vector_rows_before[0][16*s +: 16])) begin
          fail($sformatf("status beat sent before %0d rows of slice %0d", int'(vector_rows_before[0][16*s +: 16]) - vector_rows_seen[s], s));
        end
      end
      void'(vector_status.pop_front());
      void'(vector_rows_before.pop_front());
      return;
    end
    if (status_expect.size() == 0) begin
      fail($sformatf("status beat with no command outstanding: %h", data[175:0]));
      return;
    end
    beat = status_expect.pop_front();
    command = beat.data;
    opcode = command[3:0];
    ctx = command[17:16];
    if (data[3:0] != opcode || data[15:8] != command[15:8]) begin
      fail($sformatf("status echoes opcode %0d tag %h, expected opcode %0d tag %h", data[3:0], data[15:8], opcode, command[15:8]));
    end
    if (opcode == 4'd0 || opcode > OP_READ_STATUS) begin
      expected = int'(RESULT_BAD_OPCODE);
    end else if (beat.expect_result != 4'hf) begin
      expected = int'(beat.expect_result);
    end else begin
      expected = int'(data[17:16]);
    end
    if (int'(data[17:16]) != expected) begin
      fail($sformatf("status of opcode %0d tag %h has result %0d, expected %0d", opcode, command[15:8], data[17:16], expected));
    end
    if (data[17:16] == RESULT_OK) begin
      case (opcode)
        OP_SET_RANK: cfg_rank = command[47:40];
        OP_SET_MAP: begin
          cfg_enable[ctx] = command[24];
          cfg_table[ctx] = command[39:32];
        end
        OP_SET_SEED: cfg_seed = command[95:64];
        default: ;
      endcase
    end
    if (data[47:40] != cfg_rank || data[95:64] != cfg_seed || data[99:96] != cfg_enable
        || data[135:104] != {cfg_table[3], cfg_table[2], cfg_table[1], cfg_table[0]}) begin
      fail($sformatf("status of opcode %0d: rank %h seed %h enables %h tables %h, expected %h %h %h %h",
                     opcode, data[47:40], data[95:64], data[99:96], data[135:104],
                     cfg_rank, cfg_seed, cfg_enable, {cfg_table[3], cfg_table[2], cfg_table[1], cfg_table[0]}));
    end
    if (beat.check_dropped && data[167:136] != cfg_dropped) begin
      fail($sformatf("status dropped_records %0d, expected %0d", data[167:136], cfg_dropped));
    end
    if (beat.check_busy && data[175:168] != beat.expect_busy) begin
      fail($sformatf("status busy contexts send %b receive %b, expected %b %b",
                     data[175:172], data[171:168], beat.expect_busy[7:4], beat.expect_busy[3:0]));
    end
    if (data[511:176] != '0 || data[63:48] != '0 || data[39:18] != '0 || data[7:4] != '0) begin
      fail($sformatf("status reserved bits set: %h", data));
    end
  endtask

  task automatic take_rows(logic [511:0] data);
    longint index;
    logic [7:0] tag;
    logic [159:0] row;
    logic [2:0] slice;
    logic [1:0] ctx;
    bit empty_before;
    int present;
    empty_before = 0;
    present = 0;
    for (int s = 0; s < 3; s++) begin
      tag = data[480 + 8*s +: 8];
      row = data[160*s +: 160];
      if (!tag[0]) begin
        empty_before = 1;
        continue;
      end
      present++;
      if (empty_before) begin
        fail($sformatf("host_out row slot %0d present after an empty slot", s));
      end
      slice = tag[7:5];
      ctx = tag[4:3];
      if (tag[2:1] == ROW_RUN_END) begin
        reports_seen++;
        vector_reports_seen[slice]++;
      end
      // A FLUSH status follows the last flush row of every slice.
      if (tag[2:1] == ROW_FLUSH && !(flush_owed && ctx == flush_owed_context)) begin
        fail($sformatf("flush row of context %0d from slice %0d with no FLUSH of that context owed", ctx, slice));
      end
      if (vector_mode) begin
        vector_rows_seen[slice]++;
        if (vector_rows[slice].size() == 0) begin
          fail($sformatf("host_out row of slice %0d not in the expected list: tag %h row %h", slice, tag, row));
        end else begin
          if ({tag, row} !== vector_rows[slice][0]) begin
            fail($sformatf("host_out row of slice %0d differs\n  got      %h\n  expected %h", slice, {tag, row}, vector_rows[slice][0]));
          end
          vector_rows[slice].pop_front();
        end
        continue;
      end
      case (tag[2:1])
        ROW_EVICTION, ROW_FLUSH: begin
          if (tag[2:1] == ROW_FLUSH) begin
            rows_flush++;
          end else begin
            rows_eviction++;
          end
          if (slice_of(row[31:0], ctx, cfg_seed) != slice) begin
            fail($sformatf("row of key %h context %0d from slice %0d, hashes to slice %0d", row[31:0], ctx, slice, slice_of(row[31:0], ctx, cfg_seed)));
          end
          for (int lane = 0; lane < 4; lane++) begin
            index = recv_index(ctx, row[31:0], lane);
            recv_got[index] += fp32_to_real(row[32 + 32*lane +: 32]);
          end
        end
        ROW_RUN_END: begin
          if (row[10:8] != slice || row[159:11] != '0 || ctx != 2'd0) begin
            fail($sformatf("run-end report malformed: tag %h row %h", tag, row));
          end
          if (expect_report[slice].size() == 0) begin
            fail($sformatf("run-end report from source %0d on slice %0d with no run ended", row[7:0], slice));
          end else begin
            if (row[7:0] != expect_report[slice][0]) begin
              fail($sformatf("run-end report on slice %0d names source %0d, expected %0d", slice, row[7:0], expect_report[slice][0]));
            end
            if (slice == timed_slice && row[7:0] == timed_source) begin
              timed_report_edge = edge_count;
            end
            expect_report[slice].pop_front();
          end
        end
        default: fail($sformatf("row kind 3 (flush done) reached host_out on slice %0d", slice));
      endcase
    end
    if (present == 0) begin
      empty_row_beats++;
    end
  endtask

  // ENGINE EDGE: SAMPLE, THEN DRIVE
  always @(posedge eng_clk) begin
    edge_count++;

    // Transfers while the engine is held in reset are failures and are kept out of the books, so one such
    // fault is reported once and not again through every later comparison.
    if (engine_held()) begin
      if (host_out_tvalid && host_out_tready) begin
        fail("host_out transfer while in reset");
      end
      if (net_out_valid && net_out_ready) begin
        fail("net_out transfer while in reset");
      end
      if (host_in_tvalid && host_in_tready) begin
        fail("host_in transfer while in reset");
      end
      if (net_in_valid && net_in_ready) begin
        fail("net_in transfer while in reset");
      end
      check_reset_ports();
    end else begin
      take_transfers();
    end
    if (!eng_rst_n) begin
      eng_low_edges++;
      if (eng_low_edges == 2 && ref_rst_n && !vector_mode) begin
        model_reset();
      end
    end else begin
      eng_low_edges = 0;
    end

    #(DRIVE_DELAY_NS);
    if (eng_clk_notch !== eng_clk_west) begin
      fail("eng_clk_notch and eng_clk_west differ after an engine edge");
    end
    reset_seen = !ref_rst_n || !eng_rst_n;
    drive_ports();
  end

  task automatic take_transfers();
    if (host_out_tvalid && host_out_tready) begin
      if (!host_out_tlast) begin
        fail("host_out_tlast is 0 on a transfer");
      end
      if (host_out_tuser) begin
        take_status(host_out_tdata);
      end else begin
        take_rows(host_out_tdata);
      end
    end
    if (net_out_valid && net_out_ready) begin
      take_net_out(net_out_data);
    end
    if (host_in_tvalid && host_in_tready) begin
      take_host_in(host_q[0]);
      void'(host_q.pop_front());
      host_armed = 0;
      host_offering = 0;
      if (first_host_edge < 0) begin
        first_host_edge = edge_count;
      end
    end
    if (net_in_valid && net_in_ready) begin
      take_net_in(net_q[0].flit);
      void'(net_q.pop_front());
      net_armed = 0;
      net_offering = 0;
      if (first_net_edge < 0) begin
        first_net_edge = edge_count;
      end
    end
    if (host_in_tready && first_host_ready_edge < 0) begin
      first_host_ready_edge = edge_count;
    end
    if (net_in_ready && first_net_ready_edge < 0) begin
      first_net_ready_edge = edge_count;
    end
  endtask

  task automatic drive_ports();
    if (!host_offering && host_q.size() > 0) begin
      if (!host_armed) begin
        host_armed = 1;
        host_gap = int'(host_q[0].gap);
      end
      if (host_gap > 0) begin
        host_gap--;
      end else if (reports_allow(host_q[0].wait_status)) begin
        host_offering = 1;
      end
    end
    host_in_tvalid = host_offering;
    if (host_offering) begin
      host_in_tdata = host_q[0].data;
      host_in_tlast = host_q[0].last;
      host_in_tuser = host_q[0].user;
    end

    if (!net_offering && net_q.size() > 0) begin
      if (!net_armed) begin
        net_armed = 1;
        net_gap = int'(net_q[0].gap);
      end
      if (net_gap > 0) begin
        net_gap--;
      end else begin
        net_offering = 1;
      end
    end
    net_in_valid = net_offering;
    if (net_offering) begin
      net_in_data = net_q[0].flit;
    end

    host_out_tready = !host_out_hold && ($urandom_range(99) < host_out_ready_pct);
    net_out_ready = !net_out_hold && ($urandom_range(99) < net_out_ready_pct);
  endtask

  // A beat held for reports waits until every slice has sent the reports listed before that status.
  function automatic bit reports_allow(logic [15:0] status_index);
    if (status_index == 16'hffff || int'(status_index) >= vector_wait_reports.size()) begin
      return 1;
    end
    for (int s = 0; s < 8; s++) begin
      if (vector_reports_seen[s] < int'(vector_wait_reports[status_index][16*s +: 16])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Drops whatever the drivers hold and offers the new heads at once, for use while a reset is applied.
  task automatic restart_drivers();
    host_armed = 0;
    net_armed = 0;
    host_offering = 0;
    net_offering = 0;
    host_gap = 0;
    net_gap = 0;
    if (host_q.size() > 0) begin
      host_offering = 1;
      host_armed = 1;
    end
    if (net_q.size() > 0) begin
      net_offering = 1;
      net_armed = 1;
    end
    host_in_tvalid = host_offering;
    if (host_offering) begin
      host_in_tdata = host_q[0].data;
      host_in_tlast = host_q[0].last;
      host_in_tuser = host_q[0].user;
    end
    net_in_valid = net_offering;
    if (net_offering) begin
      net_in_data = net_q[0].flit;
    end
  endtask

  // RESET PORT CHECKS
  // An edge at the very instant ref_rst_n is asserted still belongs to the
  // time before the reset, because the clear reaches the ports only after it.
  function automatic bit engine_held();
    return (!ref_rst_n && $realtime > ref_reset_time) || (!eng_rst_n && eng_low_edges >= 2);
  endfunction

  task automatic check_reset_ports();
    if (engine_held()) begin
      reset_port_checks++;
      if (host_in_tready || net_in_ready || host_out_tvalid || net_out_valid) begin
        fail($sformatf("port active in reset: host_in_tready %b net_in_ready %b host_out_tvalid %b net_out_valid %b (ref_rst_n %b eng_rst_n %b)",
                       host_in_tready, net_in_ready, host_out_tvalid, net_out_valid, ref_rst_n, eng_rst_n));
      end
    end
  endtask

  // Reference edges can coincide with engine edges, so only ref_rst_n is checked on them.
  always @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      check_reset_ports();
    end
  end

  always @(negedge ref_rst_n) begin
    reset_seen = 1'b1;
    #0.01;
    check_reset_ports();
  end

  always @(negedge eng_rst_n) begin
    reset_seen = 1'b1;
  end

  // WAITS
  task automatic wait_edges(int count);
    repeat (count) @(posedge eng_clk);
  endtask

  task automatic wait_ready(int limit_ns, string what);
    longint start;
    start = $time;
    while (!(host_in_tready && net_in_ready)) begin
      #0.1;
      if ($time - start > limit_ns * 1ns) begin
        fail($sformatf("%s: host_in_tready and net_in_ready not up within %0d ns", what, limit_ns));
        return;
      end
    end
  endtask

  function automatic bit traffic_pending();
    bit pending;
    pending = host_q.size() > 0 || net_q.size() > 0 || status_expect.size() > 0 || run_open;
    for (int s = 0; s < 8; s++) begin
      if (expect_last[s].size() > 0 || expect_report[s].size() > 0) begin
        pending = 1;
      end
      if (vector_net[s].size() > 0 || vector_rows[s].size() > 0) begin
        pending = 1;
      end
    end
    if (vector_status.size() > 0) begin
      pending = 1;
    end
    return pending;
  endfunction

  function automatic string pending_summary();
    string text;
    text = $sformatf("host queue %0d, net_in queue %0d, statuses owed %0d, run open %0d;", host_q.size(), net_q.size(), status_expect.size(), run_open);
    for (int s = 0; s < 8; s++) begin
      text = {text, $sformatf(" slice %0d: last flits %0d reports %0d", s, expect_last[s].size(), expect_report[s].size())};
      if (vector_mode) begin
        text = {text, $sformatf(" vector flits %0d rows %0d", vector_net[s].size(), vector_rows[s].size())};
      end
    end
    if (vector_mode) begin
      text = {text, $sformatf(" vector statuses %0d", vector_status.size())};
    end
    return text;
  endfunction

  // Waits until nothing is owed and the outputs have been idle for a while.
  task automatic settle(int limit_cycles, string what);
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 64) begin
      @(posedge eng_clk);
      cycles++;
      if (traffic_pending() || host_out_tvalid || net_out_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
      if (cycles > limit_cycles) begin
        fail($sformatf("%s did not settle in %0d cycles: %s", what, limit_cycles, pending_summary()));
        return;
      end
    end
  endtask

  task automatic wait_commands(int limit_cycles, string what);
    int cycles;
    cycles = 0;
    while (host_q.size() > 0 || status_expect.size() > 0 || commands_outstanding > 0) begin
      @(posedge eng_clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("%s: commands not answered in %0d cycles: %s", what, limit_cycles, pending_summary()));
        return;
      end
    end
  endtask

  // TOTALS
  task automatic compare_sums(string side, ref real expected [longint], ref real got [longint]);
    int mismatches;
    real want;
    real have;
    mismatches = 0;
    foreach (expected[index]) begin
      have = got.exists(index) ? got[index] : 0.0;
      want = expected[index];
      if (round_compare) begin
        want = bf16_to_real(fp32_to_bf16(real_to_fp32(want)));
      end
      if (have != want) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("%s sum of rank %0d context %0d key %h lane %0d is %g, expected %g", side,
                         index[43:36], index[35:34], index[33:2], index[1:0], have, want));
        end
      end
    end
    foreach (got[index]) begin
      if (!expected.exists(index) && got[index] != 0.0) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("%s sum of rank %0d context %0d key %h lane %0d is %g and nothing was sent", side,
                         index[43:36], index[35:34], index[33:2], index[1:0], got[index]));
        end
      end
    end
    if (mismatches > 8) begin
      fail($sformatf("%s: %0d sums differ in all", side, mismatches));
    end
    $display("bench %s: %s sums compared over %0d entries, %0d differ", test_name, side, expected.size(), mismatches);
  endtask

  task automatic check_totals();
    if (traffic_pending()) begin
      fail($sformatf("traffic still owed at the final check: %s", pending_summary()));
    end
    compare_sums("net_out", send_expect, send_got);
    compare_sums("host_out", recv_expect, recv_got);
  endtask

  // Flushes the contexts in the mask and waits for their rows and statuses.
  task automatic flush_contexts(logic [3:0] contexts, int limit_cycles);
    for (int c = 0; c < 4; c++) begin
      if (contexts[c]) begin
        push_command(OP_FLUSH, 2'(c), 1'b0, 8'h00, 8'h00, 32'h0, int'(RESULT_OK));
      end
    end
    wait_commands(limit_cycles, "flush");
  endtask

  // RESETS AND CONFIGURATION
  // Resets are asserted away from any clock edge, so the port checks never race the assertion.
  task automatic assert_resets(bit ref_reset, bit eng_reset);
    #0.3;
    if (ref_reset) begin
      ref_reset_time = $realtime;
      ref_rst_n = 1'b0;
    end
    if (eng_reset) begin
      eng_rst_n = 1'b0;
    end
  endtask

  task automatic power_up(int ref_cycles, bit separate_engine_release);
    assert_resets(1, 1);
    repeat (ref_cycles) @(posedge ref_clk);
    @(negedge ref_clk);
    #0.2;
    ref_rst_n = 1'b1;
    if (separate_engine_release) begin
      hold_engine_reset_edges(ENG_RESET_CYCLES, -1, 4000);
    end
    eng_rst_n = 1'b1;
    wait_ready(2000, "power-up");
  endtask

  // Holds eng_rst_n until the engine clock has given the edges, counting from its first edge.
  task automatic hold_engine_reset_edges(int edges, int offer_edge, int limit_ns);
    int seen;
    seen = 0;
    fork
      begin
        while (seen < edges) begin
          @(posedge eng_clk);
          seen++;
          if (seen == offer_edge) begin
            #(DRIVE_DELAY_NS + 0.1);
            offer_first_access();
          end
        end
      end
      begin
        #(limit_ns * 1ns);
      end
    join_any
    disable fork;
    if (seen < edges) begin
      fail($sformatf("engine clock gave %0d edges in %0d ns during eng_rst_n", seen, limit_ns));
    end
    #(DRIVE_DELAY_NS + 0.1);
  endtask

  // Times ten engine periods and compares the mean with the expected period, within 1%.
  task automatic check_engine_period(real expected_ns, string what);
    realtime start;
    real measured;
    @(posedge eng_clk);
    start = $realtime;
    repeat (10) @(posedge eng_clk);
    measured = ($realtime - start) / 10.0;
    if (measured < expected_ns * 0.99 || measured > expected_ns * 1.01) begin
      fail($sformatf("%s: engine clock period %0.4f ns, expected %0.4f ns", what, measured, expected_ns));
    end
  endtask

  task automatic configure(logic [7:0] rank, logic [31:0] seed, logic [3:0] contexts);
    push_command(OP_SET_RANK, 2'd0, 1'b0, 8'h00, rank, 32'h0, int'(RESULT_OK));
    for (int c = 0; c < 4; c++) begin
      if (contexts[c]) begin
        push_command(OP_SET_MAP, 2'(c), 1'b1, TABLE_BASE + 8'(c), 8'h00, 32'h0, int'(RESULT_OK));
      end
    end
    push_command(OP_SET_SEED, 2'd0, 1'b0, 8'h00, 8'h00, seed, int'(RESULT_OK));
    push_command(OP_READ_STATUS, 2'd0, 1'b0, 8'h00, 8'h00, 32'h0, int'(RESULT_OK));
    wait_commands(4000, "configure");
  endtask

  // TRAFFIC GENERATORS
  bit host_generator_on = 0;
  bit net_generator_on = 0;

  // Keeps host_in busy with records of distinct keys until stopped. A slice of -1 spreads the keys, and
  // random_keys draws them from $urandom in place of the counter.
  task automatic host_generator(logic [7:0] dest, logic [3:0] contexts, int slice, int records_per_beat,
                                int zero_pct = 10, bit random_keys = 0);
    logic [511:0] data;
    logic [31:0] key;
    int ctx;
    while (host_generator_on) begin
      if (host_q.size() >= 8) begin
        @(posedge eng_clk);
        continue;
      end
      data = '0;
      for (int s = 0; s < records_per_beat; s++) begin
        do begin
          ctx = $urandom_range(3);
        end while (!contexts[ctx]);
        if (random_keys) begin
          key = random_key();
        end else if (slice < 0) begin
          key = fresh_key();
        end else begin
          key = fresh_key_for(3'(slice), 2'(ctx), cfg_seed);
        end
        data[128*s +: 128] = record_slot(key, dest, TABLE_BASE + 8'(ctx), small_values(zero_pct));
      end
      host_q.push_back(record_beat(data, 1'b0, 0));
    end
  endtask

  function automatic flit_record_t net_record(logic [2:0] slice, logic [1:0] ctx, logic [31:0] seed, bit all_lanes);
    flit_record_t record;
    record.key = fresh_key_for(slice, ctx, seed);
    record.ctx = ctx;
    record.mask = all_lanes ? 4'hf : 4'($urandom_range(1, 15));
    record.values = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (record.mask[lane]) begin
        record.values[16*lane +: 16] = small_bf16($urandom_range(1, 7));
      end
    end
    return record;
  endfunction

  // Keeps net_in busy with full flits from the given sources until stopped.
  task automatic net_generator(logic [7:0] first_source, int sources, int slice, logic [3:0] contexts, int gap);
    flit_record_t records [$];
    logic [511:0] flit;
    logic [2:0] flit_slice;
    net_beat_t beat;
    int ctx;
    while (net_generator_on) begin
      if (net_q.size() >= 8) begin
        @(posedge eng_clk);
        continue;
      end
      flit_slice = (slice < 0) ? 3'($urandom_range(7)) : 3'(slice);
      records.delete();
      for (int i = 0; i < 6; i++) begin
        do begin
          ctx = $urandom_range(3);
        end while (!contexts[ctx]);
        records.push_back(net_record(flit_slice, 2'(ctx), cfg_seed, 1));
      end
      void'(build_flit(cfg_rank, first_source + 8'($urandom_range(sources - 1)), flit_slice, 1'b0, records, flit));
      beat.flit = flit;
      beat.gap = 16'(gap);
      net_q.push_back(beat);
    end
  endtask

  // Ends a run from every source on every slice with an empty last-of-run flit.
  task automatic end_net_runs(logic [7:0] first_source, int sources);
    flit_record_t none [$];
    for (int r = 0; r < sources; r++) begin
      for (int s = 0; s < 8; s++) begin
        push_flits(cfg_rank, first_source + 8'(r), 3'(s), 1'b1, none, 0);
      end
    end
  endtask

  task automatic end_host_run(logic [7:0] dest, logic [1:0] ctx);
    logic [511:0] data;
    data = '0;
    data[127:0] = record_slot(fresh_key(), dest, TABLE_BASE + 8'(ctx), small_values(0));
    host_q.push_back(record_beat(data, 1'b1, 0));
  endtask

  // Pushes a run of the given number of records, four a beat, with a given key pool.
  task automatic push_host_run(logic [7:0] dest, logic [3:0] contexts, int records, int gap);
    logic [511:0] data;
    int ctx;
    int in_beat;
    data = '0;
    in_beat = 0;
    for (int i = 0; i < records; i++) begin
      do begin
        ctx = $urandom_range(3);
      end while (!contexts[ctx]);
      data[128*in_beat +: 128] = record_slot(fresh_key(), dest, TABLE_BASE + 8'(ctx), small_values(20));
      in_beat++;
      if (in_beat == 4 || i == records - 1) begin
        host_q.push_back(record_beat(data, (i == records - 1), gap));
        data = '0;
        in_beat = 0;
      end
    end
  endtask

  // RATE WINDOW
  task automatic measure_window(int warmup, int window, output longint host_count, output longint net_count);
    longint host_start;
    longint net_start;
    wait_edges(warmup);
    host_start = host_records;
    net_start = net_in_records;
    wait_edges(window);
    host_count = host_records - host_start;
    net_count = net_in_records - net_start;
  endtask

  function automatic longint per_kcycle(longint count, int window);
    return (count * 1000 + window / 2) / window;
  endfunction

  // TEST: WORKLOAD
  task automatic test_workload();
    longint host_count;
    longint net_count;
    int window;
    window = 6000;
    watchdog_ns = 60000;
    power_up(REF_RESET_CYCLES, 0);
    check_engine_period(period_ns / 9.0, "workload");
    configure(8'd5, 32'h5eed_0001, 4'b0011);
    host_out_ready_pct = 95;
    net_out_ready_pct = 95;

    host_generator_on = 1;
    net_generator_on = 1;
    fork
      host_generator(8'd9, 4'b0011, -1, 4);
      net_generator(8'd1, 3, -1, 4'b0011, 0);
    join_none
    measure_window(1500, window, host_count, net_count);
    host_generator_on = 0;
    net_generator_on = 0;
    wait_edges(2);
    $display("FIGURE host_records_per_kcycle %0d", per_kcycle(host_count, window));
    $display("bench workload: net_in records per kcycle alongside: %0d", per_kcycle(net_count, window));

    end_host_run(8'd9, 2'd0);
    push_host_run(8'd11, 4'b0011, 200, 0);
    end_net_runs(8'd1, 3);
    settle(20000, "workload drain");
    flush_contexts(4'b0011, 20000);
    settle(4000, "workload flush");
    check_totals();
  endtask

  // TEST: ONE SLICE RATES
  task automatic test_slice_rate();
    longint host_count;
    longint net_count;
    int window;
    window = 4000;
    watchdog_ns = 40000;
    power_up(REF_RESET_CYCLES, 0);
    configure(8'd2, 32'h0, 4'b0001);
    host_out_ready_pct = 100;
    net_out_ready_pct = 100;

    host_generator_on = 1;
    net_generator_on = 1;
    fork
      host_generator(8'd6, 4'b0001, 0, 4);
      net_generator(8'd4, 1, 0, 4'b0001, 0);
    join_none
    measure_window(800, window, host_count, net_count);
    host_generator_on = 0;
    net_generator_on = 0;
    wait_edges(2);
    $display("FIGURE send_records_per_kcycle %0d", per_kcycle(host_count, window));
    $display("FIGURE recv_records_per_kcycle %0d", per_kcycle(net_count, window));
    $display("FIGURE adder_lanes %0d", ADDER_LANES);

    end_host_run(8'd6, 2'd0);
    end_net_runs(8'd4, 1);
    settle(20000, "slice_rate drain");
    flush_contexts(4'b0001, 8000);
    settle(4000, "slice_rate flush");
    check_totals();
  endtask

  // TEST: HOST RATE WITH FOUR LANES
  task automatic test_host_rate_four_lanes();
    longint host_count;
    longint net_count;
    int window;
    window = 10000;
    watchdog_ns = 60000;
    power_up(REF_RESET_CYCLES, 0);
    configure(8'd1, 32'h0, 4'b0001);
    host_out_ready_pct = 100;
    net_out_ready_pct = 100;

    host_generator_on = 1;
    fork
      host_generator(8'd8, 4'b0001, -1, 4, 0, 1);
    join_none
    measure_window(5000, window, host_count, net_count);
    host_generator_on = 0;
    wait_edges(2);
    $display("FIGURE host_records_four_lanes_per_kcycle %0d", per_kcycle(host_count, window));
    if (host_count * 1000 < longint'(HOST_RATE_TARGET) * window) begin
      fail($sformatf("%0d records with four lanes in %0d cycles, under the target of %0d per 1000 cycles",
                     host_count, window, HOST_RATE_TARGET));
    end

    end_host_run(8'd8, 2'd0);
    settle(20000, "four-lane drain");
    check_totals();
  endtask

  // TEST: ONE KEY
  task automatic test_same_key();
    longint host_count;
    longint net_count;
    logic [31:0] key;
    logic [511:0] data;
    logic [63:0] values;
    int window;
    window = 4000;
    watchdog_ns = 40000;
    power_up(REF_RESET_CYCLES, 0);
    configure(8'd1, 32'h0, 4'b0001);
    key = fresh_key();
    values = {small_bf16(7), small_bf16(5), small_bf16(3), small_bf16(1)};
    for (int s = 0; s < 4; s++) begin
      data[128*s +: 128] = record_slot(key, 8'd3, TABLE_BASE, values);
    end

    host_generator_on = 1;
    fork
      begin
        while (host_generator_on) begin
          if (host_q.size() < 8) begin
            host_q.push_back(record_beat(data, 1'b0, 0));
          end else begin
            @(posedge eng_clk);
          end
        end
      end
    join_none
    measure_window(600, window, host_count, net_count);
    host_generator_on = 0;
    wait_edges(2);
    $display("FIGURE same_key_records_per_kcycle %0d", per_kcycle(host_count, window));

    // sums past 256 round to BF16 in the single drained record
    host_q.push_back(record_beat(data, 1'b1, 0));
    round_compare = 1;
    settle(20000, "same_key drain");
    check_totals();
  endtask

  // TEST: RECEIVE ON EVERY SLICE
  task automatic test_recv_aggregate();
    longint host_count;
    longint net_count;
    int window;
    window = 4000;
    watchdog_ns = 40000;
    power_up(REF_RESET_CYCLES, 0);
    configure(8'd7, 32'h0bad_f00d, 4'b0111);
    host_out_ready_pct = 100;

    net_generator_on = 1;
    fork
      net_generator(8'd0, 6, -1, 4'b0111, 0);
    join_none
    measure_window(1500, window, host_count, net_count);
    net_generator_on = 0;
    wait_edges(2);
    $display("FIGURE recv_aggregate_records_per_kcycle %0d", per_kcycle(net_count, window));

    end_net_runs(8'd0, 6);
    settle(20000, "recv_aggregate drain");
    flush_contexts(4'b0111, 20000);
    settle(4000, "recv_aggregate flush");
    check_totals();

    blocked_slice_ahead(3'd0, 3'd2);
    blocked_slice_ahead(3'd2, 3'd0);
    blocked_slice_ahead(3'd3, 3'd4);
    blocked_slice_ahead(3'd5, 3'd3);
    blocked_slice_ahead(3'd6, 3'd7);
    blocked_slice_ahead(3'd7, 3'd6);
    blocked_slice_ahead(3'd0, 3'd2, 1);
    blocked_slice_ahead(3'd2, 3'd0, 1);
    blocked_slice_ahead(3'd3, 3'd4, 1);
    blocked_slice_ahead(3'd5, 3'd3, 1);
    blocked_slice_ahead(3'd6, 3'd7, 1);
    blocked_slice_ahead(3'd7, 3'd6, 1);
    flush_contexts(4'b0001, 8000);
    settle(4000, "blocked slice flush");
    check_totals();
  endtask

  // Three flits of one key for the blocked slice fill its two flit slots and hold the third in the branch
  // queue, because a key that hits every record merges once every four cycles. Fourteen records fill a flit,
  // because the first key takes four bytes. The one-record last-of-run flit for the free slice of the same
  // branch follows it at once. With lead set, a one-record flit for the free slice goes between the second and
  // third blocked flits. The order of flits for different slices on net_in is left open, so the report time
  // is printed and not judged.
  task automatic blocked_slice_ahead(logic [2:0] blocked, logic [2:0] free, bit lead = 0);
    flit_record_t records [$];
    flit_record_t record;
    longint limit;
    record.key = fresh_key_for(blocked, 2'd0, cfg_seed);
    record.ctx = 2'd0;
    record.mask = 4'b0001;
    record.values = {48'h0, small_bf16(1)};
    records.delete();
    repeat (14) records.push_back(record);
    repeat (2) push_flits(cfg_rank, 8'd20, blocked, 1'b0, records, 0);
    if (lead) begin
      push_flits(cfg_rank, 8'd20, free, 1'b0, '{net_record(free, 2'd0, cfg_seed, 1)}, 0);
    end
    push_flits(cfg_rank, 8'd20, blocked, 1'b0, records, 0);
    records.delete();
    records.push_back(net_record(free, 2'd0, cfg_seed, 1));
    timed_slice = free;
    timed_source = 8'd21;
    timed_flit_edge = -1;
    timed_report_edge = -1;
    push_flits(cfg_rank, 8'd21, free, 1'b1, records, 0);
    limit = edge_count + 2000;
    while (timed_report_edge < 0 && edge_count < limit) begin
      @(posedge eng_clk);
    end
    if (timed_report_edge >= 0 && lead) begin
      $display("bench recv_aggregate: slice %0d report %0d cycles after its flit, behind flits for slice %0d and one of its own",
               free, timed_report_edge - timed_flit_edge, blocked);
    end else if (timed_report_edge >= 0) begin
      $display("bench recv_aggregate: slice %0d report %0d cycles after its flit, behind flits for slice %0d",
               free, timed_report_edge - timed_flit_edge, blocked);
    end
    timed_source = 8'hff;
    end_net_runs(8'd20, 1);
    end_net_runs(8'd21, 1);
    settle(4000, "blocked slice ahead");
  endtask

  // TEST: RESETS ALONE IN MID-TRAFFIC
  task automatic traffic_burst(int cycles, logic [7:0] dest);
    host_generator_on = 1;
    net_generator_on = 1;
    fork
      host_generator(dest, 4'b0001, -1, 4);
      net_generator(8'd2, 2, -1, 4'b0001, 1);
    join_none
    wait_edges(cycles);
    host_generator_on = 0;
    net_generator_on = 0;
  endtask

  // Offers READ_STATUS on host_in and a flit on net_in through the reset so both are taken in the first cycle.
  task automatic offer_first_access();
    flit_record_t records [$];
    host_q.delete();
    net_q.delete();
    push_command(OP_READ_STATUS, 2'd0, 1'b0, 8'h00, 8'h00, 32'h0, int'(RESULT_OK));
    records.push_back(net_record(3'd0, 2'd0, 32'h0, 1));
    push_flits(8'h00, 8'd9, 3'd0, 1'b0, records, 0);
    restart_drivers();
    first_host_edge = -1;
    first_net_edge = -1;
    first_host_ready_edge = -1;
    first_net_ready_edge = -1;
  endtask

  // Checks that the offered beats went in on the first engine edge with each ready up.
  task automatic check_first_access(string what, int limit_ns);
    longint start;
    start = $time;
    while (first_host_edge < 0 || first_net_edge < 0) begin
      #1;
      if ($time - start > limit_ns * 1ns) begin
        fail($sformatf("%s: first access not taken within %0d ns of the release (host edge %0d, net edge %0d)",
                       what, limit_ns, first_host_edge, first_net_edge));
        return;
      end
    end
    if (first_host_edge != first_host_ready_edge || first_net_edge != first_net_ready_edge) begin
      fail($sformatf("%s: readies first up at edges %0d and %0d, beats taken at %0d and %0d",
                     what, first_host_ready_edge, first_net_ready_edge, first_host_edge, first_net_edge));
    end
    if (first_host_ready_edge != first_net_ready_edge) begin
      $display("bench %s: %s: host_in_tready rose at edge %0d, net_in_ready at edge %0d", test_name, what,
               first_host_ready_edge, first_net_ready_edge);
    end
  endtask

  task automatic quick_loopback_check(logic [7:0] rank, string what);
    configure(rank, 32'h0, 4'b0001);
    loopback = 1;
    push_host_run(rank, 4'b0001, 24, 0);
    settle(6000, what);
    flush_contexts(4'b0001, 6000);
    settle(2000, what);
    check_totals();
    loopback = 0;
  endtask

  task automatic test_resets();
    int engine_edges;
    watchdog_ns = 80000;

    // power-up with both resets low, engine released separately
    power_up(REF_RESET_CYCLES, 1);
    quick_loopback_check(8'd4, "power-up");

    // eng_rst_n alone in mid-traffic
    configure(8'd4, 32'h0, 4'b0001);
    host_out_ready_pct = 80;
    net_out_ready_pct = 80;
    traffic_burst(700, 8'd6);
    @(posedge eng_clk);
    assert_resets(0, 1);
    engine_edges = 0;
    fork
      begin
        repeat (ENG_RESET_CYCLES * 2) begin
          @(posedge eng_clk);
          engine_edges++;
          if (engine_edges == 6) begin
            #(DRIVE_DELAY_NS + 0.1);
            offer_first_access();
          end
        end
      end
      #(ENG_RESET_CYCLES * 2 * 2);
    join_any
    disable fork;
    if (engine_edges < ENG_RESET_CYCLES * 2) begin
      fail($sformatf("engine clock stopped during eng_rst_n alone (%0d edges)", engine_edges));
    end
    #(DRIVE_DELAY_NS + 0.2);
    eng_rst_n = 1'b1;
    check_first_access("eng_rst_n release", 100);
    wait_commands(2000, "status after eng_rst_n");
    settle(4000, "after eng_rst_n");
    flush_after_reset();
    quick_loopback_check(8'd4, "after eng_rst_n");

    // ref_rst_n alone in mid-traffic
    configure(8'd4, 32'h0, 4'b0001);
    traffic_burst(700, 8'd6);
    @(negedge ref_clk);
    assert_resets(1, 0);
    repeat (2) @(posedge ref_clk);
    #0.3;
    offer_first_access();
    repeat (REF_RESET_CYCLES - 2) @(posedge ref_clk);
    @(negedge ref_clk);
    #0.3;
    ref_rst_n = 1'b1;
    check_first_access("ref_rst_n release", 2000);
    wait_commands(2000, "status after ref_rst_n");
    settle(4000, "after ref_rst_n");
    flush_after_reset();
    quick_loopback_check(8'd4, "after ref_rst_n");

    for (int late = 0; late < 8; late++) begin
      reset_during_flush(3'(late));
    end
  endtask

  // A flush of 40 entries in every slice is cut short by eng_rst_n. A new FLUSH and 36 records for the late
  // slice are offered through the reset, so the other slices finish at once on empty tables and the status
  // must wait for the late slice's flush rows.
  task automatic reset_during_flush(logic [2:0] late);
    flit_record_t records [$];
    int engine_edges;
    configure(8'd4, 32'h0, 4'b0001);
    host_out_ready_pct = 100;
    for (int s = 0; s < 8; s++) begin
      records.delete();
      repeat (40) records.push_back(net_record(3'(s), 2'd0, cfg_seed, 0));
      push_flits(cfg_rank, 8'd12, 3'(s), 1'b0, records, 0);
    end
    settle(6000, "receive before the cut flush");
    push_command(OP_FLUSH, 2'd0, 1'b0, 8'h00, 8'h00, 32'h0, int'(RESULT_OK));
    while (host_q.size() > 0) begin
      @(posedge eng_clk);
    end
    wait_edges(40);

    @(posedge eng_clk);
    assert_resets(0, 1);
    engine_edges = 0;
    while (engine_edges < ENG_RESET_CYCLES) begin
      @(posedge eng_clk);
      engine_edges++;
      if (engine_edges == 6) begin
        #(DRIVE_DELAY_NS + 0.1);
        host_q.delete();
        net_q.delete();
        push_command(OP_FLUSH, 2'd0, 1'b0, 8'h00, 8'h00, 32'h0, int'(RESULT_OK));
        records.delete();
        repeat (36) records.push_back(net_record(late, 2'd0, 32'h0, 0));
        push_flits(8'h00, 8'd13, late, 1'b0, records, 0);
        restart_drivers();
      end
    end
    #(DRIVE_DELAY_NS + 0.2);
    eng_rst_n = 1'b1;
    wait_commands(4000, $sformatf("flush after the cut flush, late slice %0d", late));
    settle(4000, "after the cut flush");
    flush_after_reset();
  endtask

  // The flit offered through a reset carries no last-of-run, so its records stay in the receive table until flushed.
  task automatic flush_after_reset();
    flush_contexts(4'b0001, 4000);
    settle(2000, "flush after reset");
    check_totals();
  endtask

  // TEST: MINIMUM RESETS
  task automatic test_reset_min();
    longint release_time;
    longint open_time;
    longint delay;
    realtime last_ref_edge;
    realtime open_lag_ns;
    int ref_edges;
    int points;
    watchdog_ns = 200000;
    power_up(REF_RESET_CYCLES, 0);

    // time from ref_rst_n release to the first engine edge
    assert_resets(1, 0);
    repeat (REF_RESET_MIN) @(posedge ref_clk);
    @(negedge ref_clk);
    #0.3;
    ref_rst_n = 1'b1;
    release_time = $time;
    ref_edges = 0;
    fork
      begin
        fork
          forever begin
            @(posedge ref_clk);
            ref_edges++;
            last_ref_edge = $realtime;
          end
          @(posedge eng_clk);
        join_any
        disable fork;
      end
    join
    open_time = $time;
    delay = open_time - release_time;
    $display("bench reset_min: engine clock starts %0d ps after ref_rst_n release, after reference edge %0d",
             delay / 1ps, ref_edges);

    // Reference edges to the clock-good bit: reset synchronizer 2, PLL reset delay 2, PLL lock 16,
    // lock synchronizer 2, lock counter 31 and the clock-good register 1. The gate then opens after
    // the two-stage synchronizer on the raw engine clock, well inside the next reference cycle.
    open_lag_ns = $realtime - last_ref_edge;
    if (ref_edges != CLOCK_GOOD_REF_EDGES || open_lag_ns >= period_ns) begin
      fail($sformatf("first engine edge %0.3f ns after reference edge %0d, expected within the cycle after edge %0d",
                     open_lag_ns, ref_edges, CLOCK_GOOD_REF_EDGES));
    end
    wait_ready(2000, "calibration");

    // random start, each reset alone and both together
    for (int kind = 0; kind < 3; kind++) begin
      configure(8'd3, 32'h0, 4'b0001);
      host_out_ready_pct = 70;
      net_out_ready_pct = 70;
      traffic_burst($urandom_range(50, 400), 8'd5);
      #($urandom_range(0, 700) * 1ps);
      apply_min_reset(kind);
      settle(6000, "random start reset");
      flush_after_reset();
      quick_loopback_check(8'd3, "after minimum reset");
    end

    // sweep the assertion over the clock-good transfer
    points = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (longint offset = -2 * 10000; offset <= 12 * 1111; offset += 1111) begin
        assert_resets(1, 0);
        repeat (REF_RESET_MIN) @(posedge ref_clk);
        @(negedge ref_clk);
        #0.3;
        ref_rst_n = 1'b1;
        #((delay / 1ps + offset + 200) * 1ps);
        apply_min_reset(kind);
        wait_commands(4000, "sweep status");
        points++;
      end
    end
    $display("bench reset_min: %0d sweep points", points);
    settle(4000, "after sweep");
    flush_after_reset();
    quick_loopback_check(8'd3, "after sweep");
  endtask

  // Kind 0 is eng_rst_n alone, 1 is ref_rst_n alone and 2 is both together.
  task automatic apply_min_reset(int kind);
    assert_resets(kind != 0, kind != 1);
    if (kind == 0) begin
      hold_engine_reset_edges(ENG_RESET_MIN, ENG_RESET_MIN, 4000);
      eng_rst_n = 1'b1;
      check_first_access("minimum eng_rst_n", 200);
    end else begin
      #2;
      offer_first_access();
      #(REF_RESET_MIN * period_ns - 2.0);
      ref_rst_n = 1'b1;
      if (kind == 2) begin
        hold_engine_reset_edges(ENG_RESET_MIN, -1, 4000);
        eng_rst_n = 1'b1;
      end
      check_first_access(kind == 1 ? "minimum ref_rst_n" : "minimum resets together", 2000);
    end
  endtask

  // TEST: CONFIGURATION AND FLUSH
  task automatic test_config_flush();
    flit_record_t records [$];
    flit_record_t pool [$];
    longint net_before;
    longint statuses_before;
    watchdog_ns = 120000;
    power_up(REF_RESET_CYCLES, 0);
    configure(8'd2, 32'h0, 4'b0011);
    host_out_ready_pct = 90;
    net_out_ready_pct = 90;

    // map write right after the last beat waits for the drain and is accepted
    push_host_run_open(8'd7, 2'd0, 128);
    end_host_run(8'd7, 2'd0);
    push_command(OP_SET_MAP, 2'd0, 1'b1, 8'h55, 8'h00, 32'h0, int'(RESULT_OK));
    push_command(OP_SET_MAP, 2'd0, 1'b1, TABLE_BASE, 8'h00, 32'h0, int'(RESULT_OK));
    push_command(OP_SET_SEED, 2'd0, 1'b0, 8'h00, 8'h00, 32'h0000_0077, int'(RESULT_OK));
    push_command(4'd9, 2'd0, 1'b0, 8'h00, 8'h00, 32'h0, int'(RESULT_BAD_OPCODE));
    settle(8000, "map writes");

    // receive entries held: remap and seed refused, sums unchanged
    records.delete();
    for (int i = 0; i < 40; i++) begin
      records.push_back(net_record(3'($urandom_range(7)), 2'd1, cfg_seed, 0));
    end
    for (int s = 0; s < 8; s++) begin
      queue_slice_records(records, 3'(s), 8'd5, 1'b1);
    end
    settle(6000, "receive before remap");
    push_command(OP_SET_MAP, 2'd1, 1'b0, TABLE_BASE + 8'd1, 8'h00, 32'h0, int'(RESULT_REFUSED));
    push_command(OP_SET_MAP, 2'd1, 1'b1, TABLE_BASE + 8'd3, 8'h00, 32'h0, int'(RESULT_REFUSED));
    push_command(OP_SET_MAP, 2'd1, 1'b1, TABLE_BASE + 8'd1, 8'h00, 32'h0, int'(RESULT_OK));
    push_command(OP_SET_SEED, 2'd0, 1'b0, 8'h00, 8'h00, 32'h0000_0078, int'(RESULT_REFUSED));
    push_checked_command(OP_READ_STATUS, 2'd0, int'(RESULT_OK), 8'b0000_0010);
    wait_commands(4000, "refused remap");
    flush_contexts(4'b0010, 4000);
    push_checked_command(OP_READ_STATUS, 2'd0, int'(RESULT_OK), 8'b0000_0000);
    wait_commands(4000, "status after flush");
    push_command(OP_SET_MAP, 2'd1, 1'b1, TABLE_BASE + 8'd1, 8'h00, 32'h0, int'(RESULT_OK));
    settle(4000, "remap after flush");

    // receive entries of context 0 in slice 0 only: busy bit 0 and a refused remap
    records.delete();
    for (int i = 0; i < 8; i++) begin
      records.push_back(net_record(3'd0, 2'd0, cfg_seed, 0));
    end
    for (int s = 0; s < 8; s++) begin
      queue_slice_records(records, 3'(s), 8'd5, 1'b1);
    end
    settle(6000, "receive in context 0");
    push_command(OP_SET_MAP, 2'd0, 1'b0, TABLE_BASE, 8'h00, 32'h0, int'(RESULT_REFUSED));
    push_checked_command(OP_READ_STATUS, 2'd0, int'(RESULT_OK), 8'b0000_0001);
    wait_commands(4000, "refused remap of context 0");
    flush_contexts(4'b0001, 4000);
    push_checked_command(OP_READ_STATUS, 2'd0, int'(RESULT_OK), 8'b0000_0000);
    wait_commands(4000, "status after context 0 flush");

    // flush during receive traffic on a small key pool, so merges and drain steps meet
    pool.delete();
    for (int i = 0; i < 48; i++) begin
      pool.push_back(net_record(3'(i % 8), 2'd1, cfg_seed, 0));
    end
    fork
      begin
        for (int round = 0; round < 30; round++) begin
          for (int s = 0; s < 8; s++) begin
            records.delete();
            foreach (pool[i]) begin
              if (slice_of(pool[i].key, 2'd1, cfg_seed) == 3'(s) && $urandom_range(1) == 1) begin
                records.push_back(pool[i]);
              end
            end
            if (records.size() > 0) begin
              push_flits(cfg_rank, 8'd5, 3'(s), 1'b0, records, $urandom_range(0, 3));
            end
          end
          wait (net_q.size() < 16);
        end
        end_net_runs(8'd5, 1);
      end
      begin
        for (int k = 0; k < 4; k++) begin
          wait_edges(150);
          flush_contexts(4'b0010, 8000);
        end
      end
    join
    settle(8000, "flush during traffic");
    flush_contexts(4'b0010, 8000);
    settle(4000, "final flush");

    // drained entries re-hit at record spacings of 2, 4 and 6 cycles, on slice 0 and another slice
    for (int spacing = 2; spacing <= 6; spacing += 2) begin
      records.delete();
      records.push_back(net_record(3'((spacing == 4) ? $urandom_range(1, 7) : 0), 2'd1, cfg_seed, 0));
      fork
        begin
          for (int i = 0; i < 1800 / spacing; i++) begin
            push_flits(cfg_rank, 8'd6, slice_of(records[0].key, 2'd1, cfg_seed), 1'b0, records, spacing - 1);
            if (net_q.size() > 32) begin
              wait (net_q.size() < 16);
            end
          end
        end
        begin
          for (int k = 0; k < 3; k++) begin
            wait_edges(20 + 13 * k + spacing);
            flush_contexts(4'b0010, 8000);
          end

          // Flushes of context 0 pass the context 1 entry without removing it, while its hits keep arriving.
          for (int k = 0; k < 4; k++) begin
            wait_edges(7 + 5 * k);
            flush_contexts(4'b0001, 8000);
          end
        end
      join
      end_net_runs(8'd6, 1);
      settle(8000, "spaced records");
      flush_contexts(4'b0010, 8000);
      settle(4000, "spaced final flush");
    end

    // receive and flush with net_out held low for thousands of cycles
    net_out_hold = 1;
    push_host_run(8'd9, 4'b0001, 160, 0);
    net_before = net_in_records;
    statuses_before = statuses_seen;
    net_generator_on = 1;
    fork
      net_generator(8'd3, 2, -1, 4'b0010, 2);
    join_none
    wait_edges(1000);
    flush_contexts(4'b0010, 3000);
    wait_edges(1000);
    flush_contexts(4'b0010, 3000);
    wait_edges(1000);
    net_generator_on = 0;
    wait_edges(2);
    if (net_out_valid == 1'b0) begin
      fail("net_out_valid low while flits are held");
    end
    if (net_in_records - net_before < 1000) begin
      fail($sformatf("receive stalled with net_out_ready low: %0d records in 3000 cycles", net_in_records - net_before));
    end
    if (statuses_seen - statuses_before < 2) begin
      fail("flush statuses missing while net_out_ready was low");
    end
    $display("bench config_flush: %0d records received while net_out_ready was low", net_in_records - net_before);
    net_out_hold = 0;
    end_net_runs(8'd3, 2);
    settle(20000, "net_out release");
    flush_contexts(4'b0011, 8000);
    settle(4000, "flush after net_out release");
    check_totals();

    // Map writes between the beats of an open run come last, because a design that never answers them
    // stalls host_in for good. Context 0 holds send entries and is refused, context 2 is unused and accepted.
    push_host_run_open(8'd7, 2'd0, 64);
    push_command(OP_SET_MAP, 2'd0, 1'b1, 8'h77, 8'h00, 32'h0, int'(RESULT_REFUSED));
    push_command(OP_SET_MAP, 2'd2, 1'b1, TABLE_BASE + 8'd2, 8'h00, 32'h0, int'(RESULT_OK));
    push_host_run_open(8'd7, 2'd0, 64);
    end_host_run(8'd7, 2'd0);
    settle(8000, "map writes inside a run");
    check_totals();
    map_write_after_first_record();
  endtask

  // A map write right behind the first record of an empty context, inside an open run, once for a record of
  // every slice. The write waits for that record's merge, so it must be refused with the entry held. Records
  // of the old and the new table ID after it show that the map did not change.
  task automatic map_write_after_first_record();
    logic [511:0] data;
    host_beat_t beat;
    for (int s = 0; s < 8; s++) begin
      data = '0;
      data[127:0] = record_slot(fresh_key_for(3'((s + 1) % 8), 2'd0, cfg_seed), 8'd7, TABLE_BASE, small_values(0));
      host_q.push_back(record_beat(data, 1'b0, 0));
      data = '0;
      data[127:0] = record_slot(fresh_key_for(3'(s), 2'd2, cfg_seed), 8'd7, TABLE_BASE + 8'd2, small_values(0));
      host_q.push_back(record_beat(data, 1'b0, 0));
      beat = command_beat(OP_SET_MAP, 2'd2, 1'b1, 8'h66, 8'h00, 32'h0, int'(RESULT_REFUSED));
      beat.check_busy = 1'b1;
      beat.expect_busy = 8'b0101_0000;
      host_q.push_back(beat);
      data = '0;
      data[127:0] = record_slot(fresh_key(), 8'd7, TABLE_BASE + 8'd2, small_values(0));
      data[255:128] = record_slot(fresh_key(), 8'd7, 8'h66, small_values(0));
      host_q.push_back(record_beat(data, 1'b1, 0));
      settle(4000, "map write after a first record");
    end
    push_checked_command(OP_READ_STATUS, 2'd0, int'(RESULT_OK), 8'b0000_0000);
    wait_commands(2000, "status after the refused map writes");
    check_totals();
  endtask

  // TEST: COMMAND AFTER A CLOSE RUN END
  task automatic test_command_after_run_end();
    int gaps [3] = '{0, 10, 30};
    logic [3:0] opcodes [3] = '{OP_SET_RANK, OP_SET_MAP, OP_SET_SEED};
    watchdog_ns = 60000;
    host_out_ready_pct = 100;
    net_out_ready_pct = 100;
    foreach (gaps[g]) begin
      foreach (opcodes[k]) begin
        command_after_run_end(opcodes[k], gaps[g]);
      end
    end
  endtask

  // A one-record run ends, and after the gap a beat of two keys of one send-table index opens the next run,
  // followed at once by the command. The command waits for both merges and the drain, so with the second key
  // held in slice 1 SET_SEED is refused and the other two are accepted.
  task automatic command_after_run_end(logic [3:0] opcode, int gap);
    logic [511:0] data;
    host_beat_t beat;
    longint taken_before;
    longint statuses_before;
    longint start;
    string what;
    string state;
    case (opcode)
      OP_SET_RANK: what = "SET_RANK";
      OP_SET_MAP: what = "SET_MAP";
      default: what = "SET_SEED";
    endcase
    what = $sformatf("%s %0d cycles after the run end", what, gap);

    // A command left unanswered by the previous case still holds host_in, so it is dropped inside the reset.
    assert_resets(1, 1);
    host_q.delete();
    restart_drivers();
    power_up(REF_RESET_CYCLES, 0);
    push_command(OP_SET_MAP, 2'd0, 1'b1, TABLE_BASE, 8'h00, 32'h0, int'(RESULT_OK));
    push_command(OP_SET_MAP, 2'd1, 1'b1, TABLE_BASE + 8'd1, 8'h00, 32'h0, int'(RESULT_OK));
    wait_commands(2000, what);
    if (slice_of(32'h0000_1000, 2'd0, cfg_seed) != 3'd1 || index_of(32'h0000_1000, 2'd0, cfg_seed) != 8'd29
        || slice_of(32'h0000_12a6, 2'd0, cfg_seed) != 3'd1 || index_of(32'h0000_12a6, 2'd0, cfg_seed) != 8'd29) begin
      fail($sformatf("%s: keys 1000 and 12a6 do not share slice 1 index 29", what));
    end
    taken_before = host_beats_taken;
    statuses_before = statuses_seen;

    // run end, records of one index, command
    data = '0;
    data[127:0] = record_slot(32'h0000_0001, 8'd3, TABLE_BASE, small_values(0));
    host_q.push_back(record_beat(data, 1'b1, 0));
    data = '0;
    data[127:0] = record_slot(32'h0000_1000, 8'd3, TABLE_BASE, small_values(0));
    data[255:128] = record_slot(32'h0000_12a6, 8'd3, TABLE_BASE, small_values(0));
    host_q.push_back(record_beat(data, 1'b0, gap));
    next_tag = 8'h71;
    case (opcode)
      OP_SET_RANK: beat = command_beat(OP_SET_RANK, 2'd0, 1'b0, 8'h00, 8'h00, 32'h0, int'(RESULT_OK));
      OP_SET_MAP: beat = command_beat(OP_SET_MAP, 2'd1, 1'b1, TABLE_BASE + 8'd1, 8'h00, 32'h0, int'(RESULT_OK));
      default: beat = command_beat(OP_SET_SEED, 2'd0, 1'b0, 8'h00, 8'h00, 32'h0, int'(RESULT_REFUSED));
    endcase
    beat.check_busy = 1'b1;
    beat.expect_busy = 8'b0001_0000;
    beat.check_dropped = 1'b1;
    host_q.push_back(beat);

    start = edge_count;
    while (host_beats_taken < taken_before + 2 && edge_count - start < gap + 2 * STATUS_BOUND) begin
      @(posedge eng_clk);
    end
    if (host_beats_taken < taken_before + 2) begin
      fail($sformatf("%s: %0d of the two record beats taken in %0d cycles", what, host_beats_taken - taken_before,
                     gap + 2 * STATUS_BOUND));
      return;
    end
    start = edge_count;
    while (statuses_seen == statuses_before && edge_count - start < STATUS_BOUND) begin
      @(posedge eng_clk);
    end
    if (statuses_seen == statuses_before) begin
      state = (host_beats_taken > taken_before + 2) ? "taken" : "not taken";
      fail($sformatf("%s: no status beat within %0d cycles of the records' beat (command %s, host_in_tready %b), totals of this case not checked",
                     what, STATUS_BOUND, state, host_in_tready));
      return;
    end
    $display("bench %s: %s: status %0d cycles after the records' beat", test_name, what, edge_count - start);

    end_host_run(8'd3, 2'd0);
    settle(4000, what);
    check_totals();
  endtask

  // Records of one context, four a beat, in a run left open.
  task automatic push_host_run_open(logic [7:0] dest, logic [1:0] ctx, int records);
    logic [511:0] data;
    data = '0;
    for (int i = 0; i < records; i++) begin
      data[128*(i % 4) +: 128] = record_slot(fresh_key(), dest, TABLE_BASE + 8'(ctx), small_values(0));
      if (i % 4 == 3) begin
        host_q.push_back(record_beat(data, 1'b0, 0));
        data = '0;
      end
    end
    if (records % 4 != 0) begin
      host_q.push_back(record_beat(data, 1'b0, 0));
    end
  endtask

  task automatic queue_slice_records(flit_record_t records [$], logic [2:0] slice, logic [7:0] source, logic last);
    flit_record_t mine [$];
    foreach (records[i]) begin
      if (slice_of(records[i].key, records[i].ctx, cfg_seed) == slice) begin
        mine.push_back(records[i]);
      end
    end
    push_flits(cfg_rank, source, slice, last, mine, 0);
  endtask

  // TEST: SHORT RUNS
  task automatic test_short_runs();
    logic [7:0] dests [3];
    int length;
    logic [511:0] data;
    watchdog_ns = 120000;
    power_up(REF_RESET_CYCLES, 0);
    configure(8'd3, 32'h1357_9bdf, 4'b0111);
    loopback = 1;
    host_out_ready_pct = 85;
    net_out_ready_pct = 85;
    dests = '{8'd3, 8'd12, 8'd3};

    for (int run = 0; run < 40; run++) begin
      length = $urandom_range(1, 24);
      push_host_run(dests[$urandom_range(2)], 4'b0111, length, $urandom_range(0, 2));
    end

    // a run with no present record, and a dropped record that is not first
    data = '0;
    host_q.push_back(record_beat(data, 1'b1, 0));
    data[127:0] = record_slot(fresh_key(), 8'd3, TABLE_BASE, small_values(0));
    data[255:128] = record_slot(fresh_key(), 8'd3, 8'hee, small_values(0));
    data[383:256] = record_slot(fresh_key(), 8'd3, TABLE_BASE + 8'd2, small_values(0));
    host_q.push_back(record_beat(data, 1'b1, 0));
    settle(40000, "short runs");
    push_checked_command(OP_READ_STATUS, 2'd0, int'(RESULT_OK), 8'b0000_0111);
    wait_commands(2000, "status after short runs");
    flush_contexts(4'b0111, 8000);
    push_checked_command(OP_READ_STATUS, 2'd0, int'(RESULT_OK), 8'b0000_0000);
    settle(4000, "short runs flush");
    check_totals();
  endtask

  // TEST: PLL BYPASS AND TEST MODE
  task automatic test_bypass();
    watchdog_ns = 400000;
    pll_bypass = 1'b1;
    power_up(REF_RESET_CYCLES, 0);
    check_engine_period(period_ns, "bypass");
    quick_loopback_check(8'd6, "bypass");

    // capture mode on test_clk with the PLL stopped
    assert_resets(1, 1);
    pll_bypass = 1'b0;
    test_mode = 1'b1;
    repeat (REF_RESET_CYCLES) @(posedge ref_clk);
    @(negedge ref_clk);
    #0.3;
    ref_rst_n = 1'b1;
    hold_engine_reset_edges(ENG_RESET_CYCLES, -1, 4000);
    eng_rst_n = 1'b1;
    wait_ready(2000, "test_mode");
    check_engine_period(10.0, "test_mode");
    push_command(OP_READ_STATUS, 2'd0, 1'b0, 8'h00, 8'h00, 32'h0, int'(RESULT_OK));
    wait_commands(400, "test_mode status");
  endtask

  // TEST: REFERENCE MODEL CASES
  logic [527:0] case_host_in [CASE_DEPTH];
  logic [527:0] case_net_in [CASE_DEPTH];
  logic [511:0] case_expect_net [CASE_DEPTH];
  logic [527:0] case_expect_host [CASE_DEPTH];

  function automatic bit case_file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic clear_vectors();
    for (int s = 0; s < 8; s++) begin
      vector_net[s].delete();
      vector_rows[s].delete();
      vector_rows_seen[s] = 0;
      vector_reports_seen[s] = 0;
    end
    vector_status.delete();
    vector_rows_before.delete();
    vector_wait_reports.delete();
  endtask

  task automatic run_case(string name);
    string folder;
    int host_count;
    int net_count;
    int expect_net_count;
    int expect_host_count;
    int commands;
    logic [127:0] rows_before;
    logic [127:0] reports_before;
    logic [7:0] tag;
    host_beat_t beat;
    net_beat_t flit;
    folder = {"tests/cases/", name, "/"};
    if (!case_file_present({folder, "host_in.hex"}) || !case_file_present({folder, "net_in.hex"})
        || !case_file_present({folder, "expect_net_out.hex"}) || !case_file_present({folder, "expect_host_out.hex"})) begin
      fail($sformatf("case %s: a case file is missing in %s", name, folder));
      return;
    end
    $readmemh({folder, "host_in.hex"}, case_host_in);
    $readmemh({folder, "net_in.hex"}, case_net_in);
    $readmemh({folder, "expect_net_out.hex"}, case_expect_net);
    $readmemh({folder, "expect_host_out.hex"}, case_expect_host);
    host_count = int'(case_host_in[0][31:0]);
    net_count = int'(case_net_in[0][31:0]);
    expect_net_count = int'(case_expect_net[0][31:0]);
    expect_host_count = int'(case_expect_host[0][31:0]);
    if (host_count >= CASE_DEPTH || net_count >= CASE_DEPTH || expect_net_count >= CASE_DEPTH || expect_host_count >= CASE_DEPTH) begin
      fail($sformatf("case %s is longer than the bench holds (%0d entries)", name, CASE_DEPTH));
      return;
    end

    // expectations
    clear_vectors();
    rows_before = '0;
    reports_before = '0;
    for (int i = 1; i <= expect_net_count; i++) begin
      vector_net[case_expect_net[i][18:16]].push_back(case_expect_net[i]);
    end
    for (int i = 1; i <= expect_host_count; i++) begin
      if (case_expect_host[i][512]) begin
        vector_status.push_back(case_expect_host[i][511:0]);
        vector_rows_before.push_back(rows_before);
        vector_wait_reports.push_back(reports_before);
      end else begin
        for (int s = 0; s < 3; s++) begin
          tag = case_expect_host[i][480 + 8*s +: 8];
          if (tag[0]) begin
            vector_rows[tag[7:5]].push_back({tag, case_expect_host[i][160*s +: 160]});
            rows_before[16*tag[7:5] +: 16] += 16'd1;
            if (tag[2:1] == ROW_RUN_END) begin
              reports_before[16*tag[7:5] +: 16] += 16'd1;
            end
          end
        end
      end
    end

    // stimulus
    commands = 0;
    for (int i = 1; i <= host_count; i++) begin
      beat = '0;
      beat.data = case_host_in[i][511:0];
      beat.last = case_host_in[i][512];
      beat.user = case_host_in[i][513];
      beat.gap = (case_host_in[i][527:516] == 12'hfff) ? 16'h0 : 16'(case_host_in[i][527:516]);
      beat.wait_status = (case_host_in[i][527:516] == 12'hfff) ? 16'(commands) : 16'hffff;
      beat.expect_result = 4'hf;
      if (beat.user) begin
        commands++;
      end
      host_q.push_back(beat);
    end
    for (int i = 1; i <= net_count; i++) begin
      flit.flit = case_net_in[i][511:0];
      flit.gap = 16'(case_net_in[i][527:516]);
      net_q.push_back(flit);
    end
    loopback = (name.len() >= 8 && name.substr(0, 7) == "loopback");
    settle(60000, {"case ", name});
    $display("bench vectors: case %s done: %0d host beats, %0d flits in, %0d flits and %0d host beats expected",
             name, host_count, net_count, expect_net_count, expect_host_count);
    loopback = 0;
  endtask

  // Known answers computed here, checked through the vector comparison.
  task automatic known_answers();
    logic [31:0] key_a;
    logic [31:0] key_b;
    logic [31:0] key_c;
    logic [31:0] key_r;
    logic [2:0] slice_a;
    logic [2:0] slice_b;
    logic [2:0] slice_r;
    logic [511:0] data;
    logic [511:0] flit;
    logic [159:0] row;
    logic [511:0] status;
    flit_record_t records [$];
    flit_record_t record;

    clear_vectors();
    configure(8'd2, 32'h0, 4'b0001);
    vector_mode = 1;

    // run to rank 4: one plain record, one rounded record, one record that loses every lane
    key_a = 32'h0000_1234;
    key_b = 32'h00ab_cdef;
    key_c = 32'h0000_0042;
    slice_a = slice_of(key_a, 2'd0, 32'h0);
    while (slice_of(key_b, 2'd0, 32'h0) == slice_a) begin
      key_b = key_b + 32'd1;
    end
    slice_b = slice_of(key_b, 2'd0, 32'h0);
    data = '0;
    data[127:0] = record_slot(key_a, 8'd4, TABLE_BASE, {16'h4040, 16'hc020, 16'h0000, 16'h3f80});
    data[255:128] = record_slot(key_b, 8'd4, TABLE_BASE, {16'h7f80, 16'h3f80, 16'h4380, 16'h4380});
    data[383:256] = record_slot(key_c, 8'd4, TABLE_BASE, {16'h8001, 16'h0000, 16'h0000, 16'h0001});
    host_q.push_back(record_beat(data, 1'b0, 0));
    data = '0;
    data[127:0] = record_slot(key_b, 8'd4, TABLE_BASE, {16'hff80, 16'hbf80, 16'h4040, 16'h3f80});
    data[255:128] = record_slot(key_c, 8'd4, TABLE_BASE, {16'h8001, 16'h0000, 16'h0000, 16'h0001});
    host_q.push_back(record_beat(data, 1'b1, 0));

    for (int s = 0; s < 8; s++) begin
      records.delete();
      if (slice_a == 3'(s)) begin
        record.key = key_a;
        record.ctx = 2'd0;
        record.mask = 4'b1101;
        record.values = {16'h4040, 16'hc020, 16'h0000, 16'h3f80};
        records.push_back(record);
      end
      if (slice_b == 3'(s)) begin
        // 256+1 rounds to 256, 256+3 ties to 260, 1-1 is masked and inf-inf is the NaN
        record.key = key_b;
        record.ctx = 2'd0;
        record.mask = 4'b1011;
        record.values = {16'h7fc0, 16'h0000, 16'h4382, 16'h4380};
        records.push_back(record);
      end
      void'(build_flit(8'd4, 8'd2, 3'(s), 1'b1, records, flit));
      vector_net[s].push_back(flit);
    end

    // received flit to rank 2 from rank 8, then a flush of context 0
    key_r = 32'h0000_5678;
    slice_r = slice_of(key_r, 2'd0, 32'h0);
    records.delete();
    record.key = key_r;
    record.ctx = 2'd0;
    record.mask = 4'b0111;
    record.values = {16'h0000, 16'h7f80, 16'h4010, 16'h3fc0};
    records.push_back(record);
    record.key = key_r;
    record.mask = 4'b0111;
    record.values = {16'h0000, 16'hff80, 16'h4010, 16'h3fc0};
    records.push_back(record);
    push_flits(8'd2, 8'd8, slice_r, 1'b1, records, 0);
    vector_rows[slice_r].push_back({3'(slice_r), 2'd0, ROW_RUN_END, 1'b1, 149'h0, slice_r, 8'd8});
    settle(6000, "known answers, send and receive");

    row = {32'h0000_0000, 32'h7fc0_0000, 32'h4090_0000, 32'h4040_0000, key_r};
    vector_rows[slice_r].push_back({3'(slice_r), 2'd0, ROW_FLUSH, 1'b1, row});
    host_q.push_back(command_beat(OP_FLUSH, 2'd0, 1'b0, 8'h00, 8'h00, 32'h0, int'(RESULT_OK)));
    status = '0;
    status[3:0] = OP_FLUSH;
    status[15:8] = next_tag - 8'd1;
    status[47:40] = 8'd2;
    status[99:96] = 4'b0001;
    status[111:104] = TABLE_BASE;
    vector_status.push_back(status);
    vector_rows_before.push_back('0);
    settle(6000, "known answers, flush");
    vector_mode = 0;
  endtask

  task automatic test_vectors();
    watchdog_ns = 400000;
    foreach (case_names[i]) begin
      power_up(REF_RESET_CYCLES, 0);
      vector_mode = 1;
      host_out_ready_pct = 85;
      net_out_ready_pct = 85;
      run_case(case_names[i]);
      vector_mode = 0;
    end
    power_up(REF_RESET_CYCLES, 0);
    host_out_ready_pct = 100;
    net_out_ready_pct = 100;
    known_answers();
  endtask

  // RUN SELECTION
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("bench %s: ref_clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "slice_rate": test_slice_rate();
      "same_key": test_same_key();
      "recv_aggregate": test_recv_aggregate();
      "vectors": test_vectors();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "config_flush": test_config_flush();
      "command_after_run_end": test_command_after_run_end();
      "host_rate_four_lanes": test_host_rate_four_lanes();
      "short_runs": test_short_runs();
      "bypass": test_bypass();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
