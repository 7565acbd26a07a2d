`timescale 1ns/1ps
// Behavioural model of the engine PLL: nine times the reference, locked after sixteen reference cycles.
module cxe_pll (
  input  wire ref_clk,
  input  wire reset_n,
  output wire clk_out,
  output reg  locked
);

  localparam int MULTIPLY = 9;
  localparam int LOCK_CYCLES = 16;
  localparam realtime MIN_PERIOD = 1.0;
  localparam realtime MAX_PERIOD = 1000.0;

  realtime last_edge;
  realtime period;
  int edges;
  logic running;
  logic oscillator;

  // POWER-UP
  // locked starts high until the PLL's first reset. A two-state simulator
  // clears a flop only on its clear's falling edge, so the engine clear,
  // which lock gates, must fall with the first reference reset.
  initial locked = 1'b1;

  // REFERENCE MEASUREMENT
  always @(posedge ref_clk or negedge reset_n) begin
    if (!reset_n) begin
      edges = 0;
      period = 0.0;
      running <= 1'b0;
      locked <= 1'b0;
    end else begin
      if (edges > 0) begin
        period = $realtime - last_edge;
      end
      last_edge = $realtime;
      if (edges < LOCK_CYCLES) begin
        edges = edges + 1;
      end
      running <= edges > 1 && period >= MIN_PERIOD && period <= MAX_PERIOD;
      locked <= edges >= LOCK_CYCLES;
    end
  end

  // OUTPUT EDGES
  // Every edge is placed from the reference edge that starts its group,
  // so rounding to the 1 ps step never accumulates and the ninth falling
  // edge always comes before the next reference edge.
  always @(posedge ref_clk) begin
    realtime start;
    realtime step;
    start = $realtime;
    step = period / MULTIPLY;
    if (reset_n && running) begin
      for (int k = 0; k < MULTIPLY; k++) begin
        #(start + k * step - $realtime) oscillator = 1'b1;
        #(start + (k + 0.5) * step - $realtime) oscillator = 1'b0;
      end
    end
  end

  assign clk_out = oscillator && running && reset_n;

endmodule
