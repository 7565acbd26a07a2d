// Send-side packer that rounds, delta-codes and bit-packs records into flits.
module cxe_packer
  import cxe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [SLICE_BITS-1:0]     slice_id,
  input  logic [RANK_BITS-1:0]      local_rank,
  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic [170:0]              in_item,
  output logic                      flit_out_valid,
  output logic [HALF_FLIT_BITS-1:0] flit_out_data,
  input  logic                      flit_out_credit
);

  localparam int BODY_BITS = FLIT_BITS - FLIT_HEADER_BITS;
  localparam int BODY_BYTES = BODY_BITS / 8;
  localparam int RECORD_BITS = 8 + KEY_BITS + VALUES_BITS;
  localparam int LOWER_BODY_BITS = HALF_FLIT_BITS - FLIT_HEADER_BITS;

  // KEY LENGTH CODE
  function automatic logic [1:0] key_length(input logic [KEY_BITS-1:0] key);
    if (|key[31:24]) begin
      return 2'd3;
    end
    if (|key[23:16]) begin
      return 2'd2;
    end
    if (|key[15:8]) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // RECORD SIZE IN BYTES
  function automatic logic [3:0] record_bytes(input logic [1:0] length, input logic [LANES-1:0] mask);
    logic [2:0] lanes;
    lanes = 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
    return 4'd2 + {2'd0, length} + {lanes, 1'b0};
  endfunction

  // RECORD BITS
  // The values follow the key field, so they shift with the length code.
  function automatic logic [RECORD_BITS-1:0] record_bits(
    input logic [CONTEXT_BITS-1:0] context_id,
    input logic [1:0]              length,
    input logic [LANES-1:0]        mask,
    input logic [KEY_BITS-1:0]     key_field,
    input logic [VALUES_BITS-1:0]  values
  );
    logic [7:0] descriptor;
    descriptor = {context_id, length, mask};
    case (length)
      2'd0: return {24'd0, values, key_field[7:0], descriptor};
      2'd1: return {16'd0, values, key_field[15:0], descriptor};
      2'd2: return {8'd0, values, key_field[23:0], descriptor};
      default: return {values, key_field, descriptor};
    endcase
  endfunction

  // CLOCK GATE
  logic gated_clk;
  logic idle;                                    // nothing held or in flight

  cxe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(~rst_n | in_valid | ~idle),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // ROUND STAGE
  logic [LANES-1:0][BF16_BITS-1:0] rounded;
  logic [LANES-1:0]                lane_zero;
  logic                            advance;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_round
    cxe_bf16_round u_round (
      .sum(in_item[FP32_BITS*lane +: FP32_BITS]),
      .value(rounded[lane]),
      .zero(lane_zero[lane])
    );
  end

  logic                    round_valid;
  logic                    round_run_end;
  logic [RANK_BITS-1:0]    round_dest;
  logic [CONTEXT_BITS-1:0] round_context;
  logic [KEY_BITS-1:0]     round_key;
  logic [LANES-1:0]        round_mask;
  logic [VALUES_BITS-1:0]  round_values;
  logic [KEY_BITS-1:0]     round_delta;
  logic                    keep;
  logic [KEY_BITS-1:0]     previous_key;  // last record accepted, 0 after a run end
  logic [KEY_BITS-1:0]     delta;

  assign in_ready = advance;
  assign keep = in_item[170] | ~&lane_zero;

  // The key delta is taken at the input, where the record ahead of it is already known, to
  // keep the subtraction and the length code out of one cycle.
  assign delta = in_item[159:128] - previous_key;

  // A record whose lanes all round to zero is dropped here.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      previous_key <= '0;
    end else if (advance) begin
      round_valid <= in_valid & keep;
      if (in_valid & keep) begin
        previous_key <= in_item[170] ? '0 : in_item[159:128];
      end
    end
  end

  logic round_clk;

  cxe_clock_gate u_round_gate (
    .clk(gated_clk),
    .enable(advance & in_valid),
    .test_enable(test_mode),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_run_end <= in_item[170];
    round_dest <= in_item[169:162];
    round_context <= in_item[161:160];
    round_key <= in_item[159:128];
    round_mask <= ~lane_zero;
    round_values <= rounded;
    round_delta <= delta;
  end

  // CODE STAGE
  logic [1:0]             delta_length;
  logic [1:0]             absolute_length;
  logic [VALUES_BITS-1:0] packed_values;

  assign delta_length = key_length(round_delta);
  assign absolute_length = key_length(round_key);

  // Present lanes move down into consecutive slots.
  always_comb begin
    packed_values = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      for (int lane = slot; lane < LANES; lane++) begin
        if (round_mask[lane] && ($countones(round_mask & LANES'((1 << lane) - 1)) == slot)) begin
          packed_values[BF16_BITS*slot +: BF16_BITS] = round_values[BF16_BITS*lane +: BF16_BITS];
        end
      end
    end
  end

  logic                    code_valid;
  logic                    code_run_end;
  logic [RANK_BITS-1:0]    code_dest;
  logic [CONTEXT_BITS-1:0] code_context;
  logic [LANES-1:0]        code_mask;
  logic [KEY_BITS-1:0]     code_key;
  logic [KEY_BITS-1:0]     code_delta;
  logic [1:0]              code_delta_length;
  logic [1:0]              code_absolute_length;
  logic [3:0]              code_delta_bytes;
  logic [3:0]              code_absolute_bytes;
  logic [VALUES_BITS-1:0]  code_values;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else if (advance) begin
      code_valid <= round_valid;
    end
  end

  logic code_clk;

  cxe_clock_gate u_code_gate (
    .clk(gated_clk),
    .enable(advance & round_valid),
    .test_enable(test_mode),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_run_end <= round_run_end;
    code_dest <= round_dest;
    code_context <= round_context;
    code_mask <= round_mask;
    code_key <= round_key;
    code_delta <= round_delta;
    code_delta_length <= delta_length;
    code_absolute_length <= absolute_length;
    code_delta_bytes <= record_bytes(delta_length, round_mask);
    code_absolute_bytes <= record_bytes(absolute_length, round_mask);
    code_values <= packed_values;
  end

  // ASSEMBLY STAGE
  logic [BODY_BITS-1:0]     body;
  logic [5:0]               fill;          // body bytes used
  logic [3:0]               record_count;
  logic [RANK_BITS-1:0]     flit_dest;
  logic                     upper_pending; // upper half of a closed flit still to be written
  logic                     flit_room;
  logic                     buffer_empty;
  logic                     fits;
  logic                     close;
  logic                     take;
  logic                     append;
  logic                     restart;
  logic [RECORD_BITS-1:0]   delta_record;
  logic [RECORD_BITS-1:0]   absolute_record;
  logic [BODY_BITS-1:0]     placed_record;
  flit_header_t             header;
  logic                     write_valid;
  logic [HALF_FLIT_BITS-1:0] write_data;

  assign fits = 7'(fill) + 7'(code_delta_bytes) <= 7'(BODY_BYTES);
  assign close = code_valid & (code_run_end | ~fits);
  assign advance = ~close | (~upper_pending & flit_room);
  assign take = code_valid & advance;
  assign append = take & ~code_run_end & fits;
  assign restart = take & ~code_run_end & ~fits;

  assign delta_record = record_bits(code_context, code_delta_length, code_mask, code_delta, code_values);
  assign absolute_record = record_bits(code_context, code_absolute_length, code_mask, code_key, code_values);
  assign placed_record = BODY_BITS'(delta_record) << {fill, 3'b000};

  // The upper body bytes of a closed flit stay in place for one more cycle and are written from
  // there. This is safe because the next flit then holds at most two records (26 bytes), below
  // the upper half.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      body <= '0;
      fill <= '0;
      record_count <= '0;
      upper_pending <= 1'b0;
    end else begin
      upper_pending <= take & close;
      if (append) begin
        body[LOWER_BODY_BITS-1:0] <= body[LOWER_BODY_BITS-1:0] | placed_record[LOWER_BODY_BITS-1:0];
        fill <= fill + 6'(code_delta_bytes);
        record_count <= record_count + 4'd1;
      end else if (restart) begin
        body[LOWER_BODY_BITS-1:0] <= LOWER_BODY_BITS'(absolute_record);
        fill <= 6'(code_absolute_bytes);
        record_count <= 4'd1;
      end else if (take & code_run_end) begin
        body[LOWER_BODY_BITS-1:0] <= '0;
        fill <= '0;
        record_count <= '0;
      end
      if (upper_pending) begin
        body[BODY_BITS-1:LOWER_BODY_BITS] <= '0;
      end else if (append) begin
        body[BODY_BITS-1:LOWER_BODY_BITS] <= body[BODY_BITS-1:LOWER_BODY_BITS] | placed_record[BODY_BITS-1:LOWER_BODY_BITS];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take & ~code_run_end) begin
      flit_dest <= code_dest;
    end
  end

  // FLIT WRITE
  always_comb begin
    header = '0;
    header.dest = code_run_end ? code_dest : flit_dest;
    header.source = local_rank;
    header.slice = slice_id;
    header.last_of_run = code_run_end;
    header.count = record_count;
  end

  assign write_valid = upper_pending | (take & close);
  assign write_data = upper_pending ? body[BODY_BITS-1:LOWER_BODY_BITS] : {body[LOWER_BODY_BITS-1:0], header};

  cxe_pack_flit_buffer u_flit_buffer (
    .clk(gated_clk),
    .credit_clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write_valid(write_valid),
    .write_data(write_data),
    .flit_room(flit_room),
    .empty(buffer_empty),
    .flit_out_valid(flit_out_valid),
    .flit_out_data(flit_out_data),
    .flit_out_credit(flit_out_credit)
  );

  assign idle = ~round_valid & ~code_valid & (record_count == 4'd0) & ~upper_pending & buffer_empty;

endmodule
