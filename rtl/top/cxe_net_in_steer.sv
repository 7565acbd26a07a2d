// Net-in steering that queues each flit for its slice's branch and sends it on as two halves.
module cxe_net_in_steer #(
  localparam int SLICES = cxe_pkg::NUM_SLICES,
  localparam int BRANCHES = 3,
  localparam int FLIT_BITS = cxe_pkg::FLIT_BITS,
  localparam int HALF_BITS = cxe_pkg::HALF_FLIT_BITS,
  localparam int CREDIT_BITS = $clog2(cxe_pkg::SLICE_FLIT_IN_CREDITS + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic net_in_valid,
  output logic net_in_ready,
  input  logic [FLIT_BITS-1:0] net_in_data,

  output logic [BRANCHES-1:0] lane_valid,
  output logic [BRANCHES-1:0][HALF_BITS-1:0] lane_data,
  output logic [BRANCHES-1:0][1:0] lane_target,
  input  logic [SLICES-1:0] flit_in_credit
);

  localparam logic [BRANCHES-1:0][2:0] BRANCH_BASE = {3'd6, 3'd3, 3'd0};

  function automatic logic [1:0] branch_of(input logic [2:0] slice);
    if (slice < 3'd3) begin
      return 2'd0;
    end else if (slice < 3'd6) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  // NET-IN PORT REGISTER
  logic accept;
  logic port_valid;
  logic [FLIT_BITS-1:0] port_data;
  logic port_clk;
  logic [2:0] port_slice;
  logic [1:0] port_branch;
  logic [1:0] port_target;
  logic port_leave;
  logic [BRANCHES-1:0] room;

  assign accept = net_in_valid && net_in_ready;

  cxe_clock_gate u_port_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_mode),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= net_in_data;
  end

  assign port_slice = port_data[18:16];
  assign port_branch = branch_of(port_slice);
  assign port_target = 2'(port_slice - BRANCH_BASE[port_branch]);
  assign port_leave = port_valid && room[port_branch];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (accept) begin
      port_valid <= 1'b1;
    end else if (port_leave) begin
      port_valid <= 1'b0;
    end
  end

  // BRANCH QUEUES
  // Each queue has two slots. The older flit goes first, but when its slice has no credit the younger flit
  // may pass it, which keeps each slice's own order because a slice without credit blocks both.
  logic [SLICES-1:0] slice_has_credit;
  logic [BRANCHES-1:0] send;
  logic [BRANCHES-1:0][1:0] count_next;

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
    logic [1:0] slot_valid;
    logic [1:0][1:0] slot_target;
    logic [1:0][FLIT_BITS-1:0] slot_data;
    logic [1:0] slot_ready;
    logic older;        // slot holding the older flit
    logic active;       // slot whose halves are on the lane
    logic half;         // the second half is next
    logic choice;
    logic push;
    logic push_slot;
    logic [1:0] pop;

    assign push = port_leave && (port_branch == 2'(branch));
    assign push_slot = !slot_valid[0] ? 1'b0 : (!slot_valid[1] || active);

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic slot_clk;
      logic [FLIT_BITS-1:0] data;
      logic [1:0] target;

      cxe_clock_gate u_slot_gate (
        .clk(clk),
        .enable(push && (push_slot == 1'(slot))),
        .test_enable(test_mode),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data <= port_data;
        target <= port_target;
      end

      assign slot_data[slot] = data;
      assign slot_target[slot] = target;

      assign slot_ready[slot] = slot_valid[slot] && slice_has_credit[BRANCH_BASE[branch] + 3'(slot_target[slot])];
      assign pop[slot] = send[branch] && half && (active == 1'(slot));
    end

    always_comb begin
      if (half) begin
        choice = active;
      end else if (slot_ready[older]) begin
        choice = older;
      end else begin
        choice = !older;
      end
    end

    assign send[branch] = slot_ready[choice];
    assign room[branch] = (slot_valid != 2'b11) || (pop != '0);
    assign count_next[branch] = 2'(slot_valid[0] && !pop[0]) + 2'(slot_valid[1] && !pop[1]) + 2'(push);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
        older <= 1'b0;
        active <= 1'b0;
        half <= 1'b0;
      end else begin
        for (int slot = 0; slot < 2; slot++) begin
          if (push && (push_slot == 1'(slot))) begin
            slot_valid[slot] <= 1'b1;
          end else if (pop[slot]) begin
            slot_valid[slot] <= 1'b0;
          end
        end
        if (push) begin
          older <= (slot_valid[!push_slot] && !pop[!push_slot]) ? !push_slot : push_slot;
        end else if (pop != '0) begin
          older <= !active;
        end
        if (send[branch]) begin
          half <= !half;
          active <= choice;
        end
      end
    end

    assign lane_valid[branch] = send[branch];
    assign lane_data[branch] = half ? slot_data[choice][HALF_BITS +: HALF_BITS] : slot_data[choice][0 +: HALF_BITS];
    assign lane_target[branch] = slot_target[choice];
  end

  // SLICE CREDITS
  logic [SLICES-1:0][CREDIT_BITS-1:0] credits;
  logic [SLICES-1:0] slice_send;

  always_comb begin
    slice_send = '0;
    for (int branch = 0; branch < BRANCHES; branch++) begin
      if (send[branch]) begin
        slice_send[BRANCH_BASE[branch] + 3'(lane_target[branch])] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= {SLICES{CREDIT_BITS'(cxe_pkg::SLICE_FLIT_IN_CREDITS)}};
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        credits[k] <= credits[k] - CREDIT_BITS'(slice_send[k]) + CREDIT_BITS'(flit_in_credit[k]);
      end
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_credit
    assign slice_has_credit[k] = (credits[k] != '0);
  end

  // NET-IN READY
  // Ready is a register, so it is 1 only when the port register is empty or its flit's queue will have room.
  logic next_valid;
  logic [1:0] next_branch;

  assign next_valid = accept || (port_valid && !port_leave);
  assign next_branch = accept ? branch_of(net_in_data[18:16]) : port_branch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_in_ready <= 1'b0;
    end else begin
      net_in_ready <= !next_valid || (count_next[next_branch] != 2'd2);
    end
  end

endmodule
