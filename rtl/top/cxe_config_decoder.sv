// Configuration decoder holding the engine settings and answering every command with a status beat.
module cxe_config_decoder #(
  localparam int SLICES = cxe_pkg::NUM_SLICES,
  localparam int CONTEXTS = cxe_pkg::CONTEXTS
) (
  input  logic clk,
  input  logic rst_n,

  // COMMANDS FROM THE HOST HUB
  input  logic command_valid,
  input  logic [95:0] command_data,
  output logic command_ready,
  input  logic hub_idle,
  input  logic [SLICES-1:0] queue_idle,
  input  logic run_end_written,
  input  logic [31:0] dropped_records,

  // SLICE STATE
  input  logic [SLICES-1:0] flit_out_valid,
  input  logic [SLICES-1:0] flit_out_last,      // header bit 19 of the half on flit_out_data
  input  logic [SLICES-1:0][CONTEXTS-1:0] send_context_busy,
  input  logic [SLICES-1:0][CONTEXTS-1:0] recv_context_busy,
  input  logic [2:0] flush_done_count,

  // SETTINGS
  output logic [cxe_pkg::RANK_BITS-1:0] local_rank,
  output logic [cxe_pkg::KEY_BITS-1:0] hash_seed,
  output logic [CONTEXTS-1:0] context_enable,
  output logic [CONTEXTS-1:0][cxe_pkg::TABLE_ID_BITS-1:0] context_table,
  output logic flush_valid,
  output logic [cxe_pkg::CONTEXT_BITS-1:0] flush_context,

  // STATUS BEAT
  output logic status_valid,
  output logic [175:0] status_data,
  input  logic status_taken
);

  import cxe_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_DRAIN,
    WAIT_FLUSH,
    REPORT
  } state_t;

  state_t state;
  logic [3:0] opcode;
  logic [7:0] tag;
  logic [CONTEXT_BITS-1:0] command_context;
  logic command_enable;
  logic [TABLE_ID_BITS-1:0] command_table;
  logic [RANK_BITS-1:0] command_rank;
  logic [KEY_BITS-1:0] command_seed;
  logic [1:0] result;

  // SLICE STATE REGISTERS
  logic [SLICES-1:0] queue_quiet;
  logic [CONTEXTS-1:0] send_busy;
  logic [CONTEXTS-1:0] recv_busy;
  logic [CONTEXTS-1:0] send_busy_any;
  logic [CONTEXTS-1:0] recv_busy_any;

  always_comb begin
    send_busy_any = '0;
    recv_busy_any = '0;
    for (int k = 0; k < SLICES; k++) begin
      send_busy_any = send_busy_any | send_context_busy[k];
      recv_busy_any = recv_busy_any | recv_context_busy[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_quiet <= '0;
      send_busy <= '0;
      recv_busy <= '0;
    end else begin
      queue_quiet <= queue_idle;
      send_busy <= send_busy_any;
      recv_busy <= recv_busy_any;
    end
  end

  // MERGE SETTLE
  // A record credit comes back only after its record has issued at Q, so a staging queue that is idle has no
  // record left before Q. Counted from the first cycle in which queue_quiet shows every credit back (cycle 0),
  // the last record was at Q in cycle -3 (record_credit at -2, credit count full at -1) and at R in -2. W is
  // five cycles after R with four adder lanes (seven with two), which puts W at ADD_STAGES, the slice's
  // context busy bits at ADD_STAGES + 1 and send_busy here at ADD_STAGES + 2.
  localparam int ADD_STAGES = (cxe_pkg::ADDER_LANES == 2) ? 5 : 3;
  localparam int MERGE_SETTLE = ADD_STAGES + 2;
  localparam int SETTLE_BITS = $clog2(MERGE_SETTLE + 1);
  logic [SETTLE_BITS-1:0] settle_count;
  logic settled;                                 // settle_count at MERGE_SETTLE

  // A run end restarts the count, because its marker leaves the staging queue a cycle or two before queue_quiet
  // falls.
  always_ff @(posedge clk) begin
    if (!rst_n || (queue_quiet != '1) || run_end_written) begin
      settle_count <= '0;
      settled <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
      settled <= (settle_count == SETTLE_BITS'(MERGE_SETTLE - 1));
    end
  end

  // SEND DRAINS
  // Every run end that the hub writes makes each slice drain its send table and then send exactly one last-of-run
  // flit, whose first half carries the header. A slice's drains have finished once it has sent as many last-of-run
  // flits as run ends were written, whatever its packer holds of the next run.
  localparam int DRAIN_COUNT_BITS = 7;          // run ends a slice can hold in its queues and flit buffer
  logic [SLICES-1:0] upper_half;                // the slice's next half is a flit's upper half
  logic [SLICES-1:0] run_flit_sent;
  logic [SLICES-1:0][DRAIN_COUNT_BITS-1:0] drains_open;
  logic drains_done;
  logic merged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_half <= '0;
      run_flit_sent <= '0;
    end else begin
      upper_half <= upper_half ^ flit_out_valid;
      run_flit_sent <= flit_out_valid & ~upper_half & flit_out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drains_open <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        drains_open[k] <= drains_open[k] + DRAIN_COUNT_BITS'(run_end_written) - DRAIN_COUNT_BITS'(run_flit_sent[k]);
      end
    end
  end

  always_comb begin
    drains_done = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      drains_done = drains_done && (drains_open[k] == '0);
    end
  end

  assign merged = hub_idle && settled && drains_done;

  // FLUSH DONE COUNT
  logic [3:0] flush_done_total;
  logic [3:0] flush_done_next;

  assign flush_done_next = flush_done_total + 4'(flush_done_count);

  always_ff @(posedge clk) begin
    if (!rst_n || state != WAIT_FLUSH) begin
      flush_done_total <= '0;
    end else begin
      flush_done_total <= flush_done_next;
    end
  end

  // COMMAND SEQUENCE
  // A rank, map or seed write is decided in the cycle that sees the engine merged and applied from registered
  // write strobes in the next, so the wide setting registers take their enables straight from flops. The
  // status beat follows a cycle later than it would with the write made on the decision.
  logic map_changes;
  logic commit;                                  // decision made, write and report next
  logic rank_write;
  logic [CONTEXTS-1:0] map_write;
  logic seed_write;

  assign command_ready = (state == IDLE);
  assign map_changes = (command_enable != context_enable[command_context]) || (command_table != context_table[command_context]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      result <= RESULT_OK;
      flush_valid <= 1'b0;
      commit <= 1'b0;
      rank_write <= 1'b0;
      map_write <= '0;
      seed_write <= 1'b0;
    end else begin
      flush_valid <= 1'b0;
      commit <= 1'b0;
      rank_write <= 1'b0;
      map_write <= '0;
      seed_write <= 1'b0;
      case (state)
        IDLE: begin
          if (command_valid) begin
            result <= RESULT_OK;
            case (command_data[3:0])
              OP_SET_RANK, OP_SET_MAP, OP_SET_SEED: begin
                state <= WAIT_DRAIN;
              end
              OP_FLUSH: begin
                flush_valid <= 1'b1;
                state <= WAIT_FLUSH;
              end
              OP_READ_STATUS: begin
                state <= REPORT;
              end
              default: begin
                result <= RESULT_BAD_OPCODE;
                state <= REPORT;
              end
            endcase
          end
        end
        WAIT_DRAIN: begin
          if (commit) begin
            state <= REPORT;
          end else if (merged) begin
            commit <= 1'b1;
            case (opcode)
              OP_SET_RANK: begin
                rank_write <= 1'b1;
              end
              OP_SET_MAP: begin
                if (map_changes && (send_busy[command_context] || recv_busy[command_context])) begin
                  result <= RESULT_REFUSED;
                end else begin
                  map_write[command_context] <= 1'b1;
                end
              end
              default: begin
                if ((send_busy | recv_busy) != '0) begin
                  result <= RESULT_REFUSED;
                end else begin
                  seed_write <= 1'b1;
                end
              end
            endcase
          end
        end
        WAIT_FLUSH: begin
          if (flush_done_next >= 4'(SLICES)) begin
            state <= REPORT;
          end
        end
        default: begin
          if (status_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_rank <= '0;
      hash_seed <= '0;
      context_enable <= '0;
      context_table <= '0;
    end else begin
      if (rank_write) begin
        local_rank <= command_rank;
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (map_write[c]) begin
          context_enable[c] <= command_enable;
          context_table[c] <= command_table;
        end
      end
      if (seed_write) begin
        hash_seed <= command_seed;
      end
    end
  end

  // CHECKS
  // A strobe is only raised with commit, and commit only in WAIT_DRAIN, so every write lands in the cycle
  // before REPORT with the command fields still held.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (settled == (settle_count == SETTLE_BITS'(MERGE_SETTLE)));
      assert (!commit || (state == WAIT_DRAIN));
      assert (commit || !(rank_write || (map_write != '0) || seed_write));
      assert ($countones({rank_write, map_write, seed_write}) <= 1);
      for (int k = 0; k < SLICES; k++) begin
        assert (!run_flit_sent[k] || run_end_written || (drains_open[k] != '0));
        assert (!run_end_written || run_flit_sent[k] || (drains_open[k] != '1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && command_valid) begin
      opcode <= command_data[3:0];
      tag <= command_data[15:8];
      command_context <= command_data[17:16];
      command_enable <= command_data[24];
      command_table <= command_data[39:32];
      command_rank <= command_data[47:40];
      command_seed <= command_data[95:64];
      flush_context <= command_data[17:16];
    end
  end

  // STATUS BEAT
  assign status_valid = (state == REPORT);

  always_comb begin
    status_data = '0;
    status_data[3:0] = opcode;
    status_data[15:8] = tag;
    status_data[17:16] = result;
    status_data[47:40] = local_rank;
    status_data[95:64] = hash_seed;
    status_data[99:96] = context_enable;
    status_data[135:104] = context_table;
    status_data[167:136] = dropped_records;
    status_data[171:168] = recv_busy;
    status_data[175:172] = send_busy;
  end

endmodule
