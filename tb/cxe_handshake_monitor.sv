`timescale 1ns/1ps

module cxe_handshake_monitor (
  input logic         clk,
  input logic         reset_seen,     // a reset was active since the previous edge
  input int           port_id,
  input logic         valid,
  input logic         ready,
  input logic [513:0] payload
);

  string port_names [4] = '{"host_in", "host_out", "net_in", "net_out"};

  logic         pending = 1'b0;
  logic [513:0] held_payload;
  longint       violations = 0;
  longint       transfers = 0;
  longint       edges = 0;

  always @(posedge clk) begin
    edges++;

    // VALID HELD UNTIL READY
    if (pending && !reset_seen) begin
      if (!valid) begin
        violations++;
        $display("BENCH FAIL %s: valid dropped without a transfer at edge %0d (t=%0t)", port_names[port_id], edges, $time);
      end else if (payload !== held_payload) begin
        violations++;
        $display("BENCH FAIL %s: data changed while valid and not ready at edge %0d (t=%0t)", port_names[port_id], edges, $time);
      end
    end

    if (valid && ready) begin
      transfers++;
    end

    pending = valid && !ready && !reset_seen;
    held_payload = payload;
  end

endmodule
