// Output port register with a skid register, so the internal ready can be a register.
module cxe_output_stage #(
  parameter int WIDTH = 512
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic in_ready,

  output logic port_valid,
  output logic [WIDTH-1:0] port_data,
  input  logic port_ready,
  output logic port_sent
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic output_free;

  // Only the port ready pin reaches this register's load enable; everything behind it sees in_ready.
  assign output_free = !port_valid || port_ready;
  assign in_ready = !skid_valid;
  assign port_sent = port_valid && port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      port_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Both data registers are clock gated, so neither needs a hold multiplexer.
  logic port_clk;
  logic skid_clk;

  cxe_clock_gate u_port_gate (
    .clk(clk),
    .enable(output_free),
    .test_enable(test_mode),
    .gated_clk(port_clk)
  );

  cxe_clock_gate u_skid_gate (
    .clk(clk),
    .enable(!output_free && in_valid),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
