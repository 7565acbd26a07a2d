// Send or receive table: tag and sum SRAMs, valid bits and per-context entry counts.
module cxe_merge_table
  import cxe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   check_rst_n,       // the slice's reset port, for the checks only
  input  logic                   test_mode,
  input  logic                   read_enable,
  input  logic [INDEX_BITS-1:0]  read_index,
  output logic [TAG_BITS-1:0]    read_tag,
  output logic [SUMS_BITS-1:0]   read_sums,
  input  logic                   update,            // stage W changes an entry
  input  logic                   write_sram,
  input  logic [INDEX_BITS-1:0]  write_index,
  input  logic                   write_entry_valid,
  input  logic [TAG_BITS-1:0]    write_tag,
  input  logic [SUMS_BITS-1:0]   write_sums,
  input  logic                   count_up,
  input  logic [CONTEXT_BITS-1:0] count_up_context,
  input  logic                   count_down,
  input  logic [CONTEXT_BITS-1:0] count_down_context,
  output logic [255:0]           entry_valid,
  output logic [CONTEXTS-1:0]    context_busy
);

  // SRAMS
  logic                  sram_enable;
  logic [INDEX_BITS-1:0] sram_address;

  assign sram_enable = read_enable | write_sram;
  assign sram_address = write_sram ? write_index : read_index;

  cxe_sram_256x34 u_tag_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_sram),
    .address    (sram_address),
    .write_data (write_tag),
    .read_data  (read_tag)
  );

  cxe_sram_256x128 u_sum_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_sram),
    .address    (sram_address),
    .write_data (write_sums),
    .read_data  (read_sums)
  );

  // VALID BITS AND COUNTS
  logic table_clk;
  logic [8:0] entry_count [CONTEXTS];
  logic [8:0] entry_count_next [CONTEXTS];

  cxe_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (~rst_n | update),
    .test_enable (test_mode),
    .gated_clk   (table_clk)
  );

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      entry_count_next[c] = entry_count[c]
        + {8'd0, count_up && count_up_context == c[CONTEXT_BITS-1:0]}
        - {8'd0, count_down && count_down_context == c[CONTEXT_BITS-1:0]};
    end
  end

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        entry_count[c] <= 9'd0;
      end
      context_busy <= '0;
    end else if (update) begin
      entry_valid[write_index] <= write_entry_valid;
      for (int c = 0; c < CONTEXTS; c++) begin
        entry_count[c] <= entry_count_next[c];
        context_busy[c] <= entry_count_next[c] != 9'd0;
      end
    end
  end

  // Reads and writes of one table fall in opposite cycles.
  always_ff @(posedge clk) begin
    if (rst_n && check_rst_n) begin
      assert (!(read_enable && write_sram));
    end
  end

endmodule
