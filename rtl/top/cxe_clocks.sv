// Engine PLL, clock multiplexers, clock-good gate and reset synchronizers.
module cxe_clocks (
  input  logic ref_clk,
  input  logic test_clk,
  input  logic ref_rst_n,
  input  logic eng_rst_n,
  input  logic pll_bypass,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_eng,
  output logic eng_rst_n_sync,
  output logic port_rst_n,
  output logic eng_clk_west,
  output logic eng_clk_notch
);

  localparam int LOCK_COUNT_BITS = 5;

  // REFERENCE DOMAIN CLOCK
  logic ref_domain_clk;

  cxe_clock_mux u_ref_mux (
    .clk0    (ref_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (ref_domain_clk)
  );

  // REFERENCE RESET
  logic ref_reset_n;

  cxe_reset_sync u_ref_reset_sync (
    .clk     (ref_domain_clk),
    .clear_n (ref_rst_n),
    .d       (1'b1),
    .q       (ref_reset_n),
    .q_copy  ()
  );

  // PLL RESET
  // The PLL is reset two reference edges after the reference reset, so the
  // asynchronously cleared clock-good bit has closed the engine clock gate
  // before the PLL output stops.
  logic [1:0] pll_reset_delay;

  always_ff @(posedge ref_domain_clk) begin
    pll_reset_delay <= {pll_reset_delay[0], ref_reset_n};
  end

  // PLL
  logic pll_clk;
  logic pll_locked;

  cxe_pll u_pll (
    .ref_clk (ref_clk),
    .reset_n (pll_reset_delay[1]),
    .clk_out (pll_clk),
    .locked  (pll_locked)
  );

  // LOCK COUNTER
  logic                       locked_ref;
  logic [LOCK_COUNT_BITS-1:0] lock_count;
  logic                       lock_done;
  logic                       clock_good_ref;

  cxe_sync u_lock_sync (
    .clk (ref_domain_clk),
    .d   (pll_locked),
    .q   (locked_ref)
  );

  assign lock_done = &lock_count;

  always_ff @(posedge ref_domain_clk) begin
    if (!ref_reset_n || !locked_ref) begin
      lock_count <= '0;
    end else if (!lock_done) begin
      lock_count <= lock_count + 1'b1;
    end
  end

  // The bypass clock needs no lock, so the bit follows the reference reset alone.
  always_ff @(posedge ref_domain_clk) begin
    if (!ref_reset_n) begin
      clock_good_ref <= 1'b0;
    end else begin
      clock_good_ref <= pll_bypass || lock_done;
    end
  end

  // ENGINE CLOCK MULTIPLEXERS
  logic bypass_clk;
  logic engine_raw_clk;

  cxe_clock_mux u_bypass_mux (
    .clk0    (pll_clk),
    .clk1    (ref_clk),
    .select  (pll_bypass),
    .clk_out (bypass_clk)
  );

  cxe_clock_mux u_test_mux (
    .clk0    (bypass_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (engine_raw_clk)
  );

  // ENGINE CLEAR
  // Loss of lock clears the engine at once, because its clock may already be
  // bad. The clear is masked in bypass and test mode, where the PLL may never lock.
  logic lock_held;
  logic engine_clear_n;

  assign lock_held = pll_locked || pll_bypass || test_mode;
  assign engine_clear_n = ref_rst_n && lock_held;

  // CLOCK GOOD AND GATE
  logic clock_good;

  cxe_reset_sync u_clock_good_sync (
    .clk     (engine_raw_clk),
    .clear_n (engine_clear_n),
    .d       (clock_good_ref),
    .q       (clock_good),
    .q_copy  ()
  );

  cxe_clock_gate u_engine_gate (
    .clk         (engine_raw_clk),
    .enable      (clock_good),
    .test_enable (test_mode),
    .gated_clk   (clk_eng)
  );

  // ENGINE RESET
  // eng_rst_n enters through the first stage on the gated clock, so its
  // assertion reaches the engine on a clock edge. The port gating takes the
  // same second stage as the engine: a copy flop fed from the first stage
  // could resolve a metastable first stage on another edge than q.
  cxe_reset_sync u_engine_reset_sync (
    .clk     (clk_eng),
    .clear_n (engine_clear_n),
    .d       (eng_rst_n),
    .q       (eng_rst_n_sync),
    .q_copy  ()
  );

  assign port_rst_n = eng_rst_n_sync;

  // NEIGHBOUR CLOCKS
  cxe_clock_buffer u_west_buffer (
    .clk     (clk_eng),
    .clk_out (eng_clk_west)
  );

  cxe_clock_buffer u_notch_buffer (
    .clk     (clk_eng),
    .clk_out (eng_clk_notch)
  );

endmodule
