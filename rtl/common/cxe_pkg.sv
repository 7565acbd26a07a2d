// Shared sizes, formats and hash constants of the exchange engine.
package cxe_pkg;

  // SIZING
  parameter int ADDER_LANES = 4;
  parameter int NUM_SLICES = 8;
  parameter int LANES = 4;

  // FIELD WIDTHS
  parameter int KEY_BITS = 32;
  parameter int RANK_BITS = 8;
  parameter int TABLE_ID_BITS = 8;
  parameter int CONTEXT_BITS = 2;
  parameter int CONTEXTS = 4;
  parameter int INDEX_BITS = 8;
  parameter int SLICE_BITS = 3;
  parameter int BF16_BITS = 16;
  parameter int FP32_BITS = 32;
  parameter int VALUES_BITS = LANES * BF16_BITS;
  parameter int SUMS_BITS = LANES * FP32_BITS;
  parameter int TAG_BITS = CONTEXT_BITS + KEY_BITS;

  // PORT WIDTHS
  parameter int HOST_DATA_BITS = 512;
  parameter int HOST_RECORD_BITS = 128;
  parameter int HOST_RECORDS_PER_BEAT = 4;
  parameter int FLIT_BITS = 512;
  parameter int HALF_FLIT_BITS = 256;
  parameter int FLIT_HEADER_BITS = 32;
  parameter int ROW_BITS = 160;
  parameter int ROWS_PER_BEAT = 3;
  parameter int ROW_LANE_BITS = 168;
  parameter int RECORD_PORT_BITS = 115;

  // SCAN PORTS
  parameter int SLICE_SCAN_PORTS = 7;
  parameter int TOP_OWN_SCAN_PORTS = 17;
  parameter int TOP_SCAN_PORTS = TOP_OWN_SCAN_PORTS + NUM_SLICES * SLICE_SCAN_PORTS;

  // QUEUES AND CREDITS
  parameter int SLICE_RECORD_CREDITS = 16;
  parameter int SLICE_FLIT_SLOTS = 2;
  parameter int SLICE_FLIT_IN_CREDITS = 2 * SLICE_FLIT_SLOTS;
  parameter int RECEIVE_QUEUE_DEPTH = 8;
  parameter int VICTIM_BUFFER_DEPTH = 4;
  parameter int TAP_FLIT_CREDITS = 2;
  parameter int TAP_ROW_CREDITS = 3;
  parameter int STAGING_QUEUE_DEPTH = 4;

  // HOST-IN RECORD SLOT
  parameter int REC_VALUES_LSB = 0;
  parameter int REC_KEY_LSB = 64;
  parameter int REC_DEST_LSB = 96;
  parameter int REC_TABLE_LSB = 104;
  parameter int REC_PRESENT_BIT = 112;

  // CONFIGURATION COMMANDS
  parameter logic [3:0] OP_SET_RANK = 4'd1;
  parameter logic [3:0] OP_SET_MAP = 4'd2;
  parameter logic [3:0] OP_SET_SEED = 4'd3;
  parameter logic [3:0] OP_FLUSH = 4'd4;
  parameter logic [3:0] OP_READ_STATUS = 4'd5;

  parameter logic [1:0] RESULT_OK = 2'd0;
  parameter logic [1:0] RESULT_REFUSED = 2'd1;
  parameter logic [1:0] RESULT_BAD_OPCODE = 2'd2;

  // ROW KINDS
  parameter logic [1:0] ROW_EVICTION = 2'd0;
  parameter logic [1:0] ROW_FLUSH = 2'd1;
  parameter logic [1:0] ROW_RUN_END = 2'd2;
  parameter logic [1:0] ROW_FLUSH_DONE = 2'd3;

  // SLICE RECORD PORT
  typedef struct packed {
    logic run_end;
    logic [RANK_BITS-1:0] dest;
    logic [CONTEXT_BITS-1:0] context_id;
    logic [KEY_BITS-1:0] key;
    logic [INDEX_BITS-1:0] index;
    logic [VALUES_BITS-1:0] values;
  } slice_record_t;

  // SLICE ROW LANE
  typedef struct packed {
    logic reserved;
    logic [SLICE_BITS-1:0] slice;
    logic [CONTEXT_BITS-1:0] context_id;
    logic [1:0] kind;
    logic [ROW_BITS-1:0] row;
  } row_item_t;

  // FLIT HEADER
  typedef struct packed {
    logic [7:0] reserved;
    logic [3:0] count;
    logic last_of_run;
    logic [SLICE_BITS-1:0] slice;
    logic [RANK_BITS-1:0] source;
    logic [RANK_BITS-1:0] dest;
  } flit_header_t;

  // HASH
  parameter logic [31:0] HASH_MASK [11] = '{
    32'he817947c, 32'hc568a5ae, 32'h5b77004f, 32'hc87630e7,
    32'hbc59c22e, 32'h3dc8d057, 32'h1b711575, 32'h9b41ddc4,
    32'h3d456d94, 32'h82e664f6, 32'h7ece6910
  };

  parameter logic [31:0] CONTEXT_SALT [4] = '{
    32'h00000000, 32'h164ee50b, 32'h33c51c78, 32'h68e31e22
  };

  function automatic logic [10:0] cxe_hash(input logic [31:0] key, input logic [1:0] context_id, input logic [31:0] seed);
    logic [31:0] mixed;
    logic [10:0] result;
    mixed = key ^ seed ^ CONTEXT_SALT[context_id];
    for (int i = 0; i < 11; i++) begin
      result[i] = ^(mixed & HASH_MASK[i]);
    end
    return result;
  endfunction

endpackage
