// Scan shift bench for the gate-level netlist of a slice or of the top.
module cxe_scan_shift_tb #(
  parameter bit TOP = 1'b0,
  parameter int CHAINS = 7
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 10.0;
  localparam realtime SAMPLE_DELAY = 4.0;  // after the falling edge, 1 ns before the capture edge

  logic              shift_clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) shift_clk = !shift_clk;

  // DESIGN
  // Resets are held inactive and every functional input at 0.
  if (TOP) begin : g_top
    lingcod_cxe dut (
      .ref_clk         (1'b0),
      .test_clk        (shift_clk),
      .ref_rst_n       (1'b1),
      .eng_rst_n       (1'b1),
      .pll_bypass      (1'b0),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (scan_in),
      .scan_out        (scan_out),
      .eng_clk_west    (),
      .eng_clk_notch   (),
      .host_in_tvalid  (1'b0),
      .host_in_tready  (),
      .host_in_tdata   ('0),
      .host_in_tlast   (1'b0),
      .host_in_tuser   (1'b0),
      .host_out_tvalid (),
      .host_out_tready (1'b0),
      .host_out_tdata  (),
      .host_out_tlast  (),
      .host_out_tuser  (),
      .net_out_valid   (),
      .net_out_ready   (1'b0),
      .net_out_data    (),
      .net_in_valid    (1'b0),
      .net_in_ready    (),
      .net_in_data     ('0)
    );
  end else begin : g_slice
    cxe_slice dut (
      .clk               (shift_clk),
      .rst_n             (1'b1),
      .test_mode         (test_mode),
      .scan_en           (scan_en),
      .scan_in           (scan_in),
      .scan_out          (scan_out),
      .slice_id          ('0),
      .local_rank        ('0),
      .hash_seed         ('0),
      .record_valid      (1'b0),
      .record_data       ('0),
      .record_credit     (),
      .flit_in_valid     (1'b0),
      .flit_in_data      ('0),
      .flit_in_credit    (),
      .flit_out_valid    (),
      .flit_out_data     (),
      .flit_out_credit   (1'b0),
      .row_valid         (),
      .row_data          (),
      .row_credit        (1'b0),
      .flush_valid       (1'b0),
      .flush_context     ('0),
      .send_context_busy (),
      .recv_context_busy ()
    );
  end

  // PATTERN
  int unsigned       pattern_bits;
  int unsigned       shift_cycles;
  int unsigned       random_state;
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] response [];

  function automatic logic next_random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  // The pattern is followed by as many bits again, so a chain of up to
  // pattern_bits flops shows the whole pattern before the shift ends.
  initial begin
    if (!$value$plusargs("pattern_bits=%d", pattern_bits) || pattern_bits == 0) begin
      $fatal(1, "SCAN no +pattern_bits");
    end
    if (!$value$plusargs("seed=%d", random_state) || random_state == 0) begin
      random_state = 32'h1D87_2B41;
    end
    shift_cycles = 2 * pattern_bits;
    stimulus = new[shift_cycles];
    response = new[shift_cycles];
    foreach (stimulus[cycle]) begin
      logic [CHAINS-1:0] word;
      for (int chain = 0; chain < CHAINS; chain++) begin
        word[chain] = next_random_bit();
      end
      stimulus[cycle] = word;
    end
  end

  // SHIFT
  // Inputs change on the falling edge and outputs are sampled just before
  // the rising edge, so a chain of n flops returns bit t at sample t + n.
  initial begin
    @(negedge shift_clk);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(SAMPLE_DELAY);
      response[cycle] = scan_out;
      @(negedge shift_clk);
    end
    report_chains();
    $finish;
  end

  // MEASUREMENT
  // Each chain's length is the smallest delay at which the whole pattern,
  // true or inverted, comes out of its scan_out.
  function automatic void report_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured_length = -1;
      string polarity = "-";
      for (int delay = 0; delay + pattern_bits <= shift_cycles && measured_length < 0; delay++) begin
        for (int inverted = 0; inverted < 2 && measured_length < 0; inverted++) begin
          bit match = 1'b1;
          for (int bit_index = 0; bit_index < pattern_bits && match; bit_index++) begin
            logic [CHAINS-1:0] sent;
            logic [CHAINS-1:0] received;
            sent = stimulus[bit_index];
            received = response[delay + bit_index];
            match = received[chain] === (sent[chain] ^ inverted[0]);
          end
          if (match) begin
            measured_length = delay;
            polarity = inverted ? "inverted" : "true";
          end
        end
      end
      $display("SCAN chain %0d length %0d polarity %s", chain, measured_length, polarity);
    end
    $display("SCAN cycles %0d pattern_bits %0d", shift_cycles, pattern_bits);
  endfunction

  // WATCHDOG
  initial begin
    #(PERIOD * 1_000_000);
    $fatal(1, "SCAN watchdog");
  end

endmodule
