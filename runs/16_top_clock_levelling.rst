Top register tree levelled under the clock gates
================================================

Runs: two trials of the top's tree stage on a placement of commit f4618b6 built on the slice's clock-tree views (four threads), then the flow's tree stage on the rebuilt slice's routed views at commit ab7cc45 with the fix of f45a3d1 (eight threads). Arrivals are read at SS and FF with propagated clocks and placement parasitics, one corner a session, on the tree stage's database (4_1_cts.odb) after its repair.

Cause
-----

The tree of commit 91316df left the top's own registers spread from about 710 to 1,070 ps at SS (runs/12_top_slice_trunk.rst). The tree builder balances the registers under each of the 146 clock gates among themselves, but not the gated branches against each other, and the repair then needed 13,263 hold buffers.

Fix
---

``top_clock_level.tcl`` runs inside the slice trunk script, after the slice taps are padded and before the slices and the top registers are lined up. It reads every top register's arrival at SS and pads early branches with LVT BUFx4, about 20 ps a pad:

- each clock gate whose registers' mean lies below the target is padded at its clock input, rounding down so that no gate lifts its later leaves past the target;
- then each leaf buffer still below the target is padded at its input, or, where the leaf driver also feeds buffers or gates, its registers get a pad chain of their own;
- the target is the 99th percentile of the top registers' arrivals (``TOP_LEVEL_PERCENTILE``).

The slices and the top registers are then lined up as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 91316df
     - trial, 90th percentile
     - trial, 99th percentile
     - flow, f45a3d1
   * - top registers before levelling (SS)
     - about 710 to 1,070 ps
     - 641 to 870 ps
     - 641 to 870 ps
     - 605 to 862 ps
   * - after levelling (SS)
     - not levelled
     - 779 to 877 ps
     - 826 to 896 ps
     - 768 to 906 ps
   * - pads (gates, leaves)
     -
     - 488, 1,839
     - 685, 2,392
     - 566, 1,929
   * - top registers after the tree stage, SS
     - not read
     - not read
     - 924 to 993 ps
     - 889 to 1,026 ps (5% to 95%: 898 to 947)
   * - same, FF
     - not read
     - not read
     - 564 to 620 ps
     - 553 to 648 ps (5% to 95%: 562 to 586)
   * - slice flops (pins plus the view's latency)
     - 929 ps
     - 964 ps
     - 964 ps
     - 921 ps
   * - setup WNS after the stage's repair
     - -66.6 ps
     - -2.4 ps
     - -30.1 ps
     - -69.1 ps (TNS -880.8 ps)
   * - hold buffers, hold WNS left
     - 13,263, -144.8 ps
     - 1,234, -40.4 ps
     - 9,495, -54.2 ps
     - 3,862, -60.8 ps

The trials used the slice's clock-tree views, whose latency (391 ps) is 31 ps above the routed views' (360 ps). The first trial's hold repair stopped early (RSZ-0064) with 19.8 ns of hold TNS left, so its buffer count is not comparable; the flow run's repair also stopped with RSZ-0064, at 25.6 ns.

What is left
------------

- A few registers stay late. At SS the branch of ``u_branch_south_east.u_row_near_tap`` reaches +104 ps over the mean and some host hub and host-out sink registers +58 to +61 ps; 90% of the top registers lie within 50 ps at SS and 24 ps at FF. Flat skew across slices and top by our own script needs a routed top and has not been read.
- Nearly all remaining hold misses are input port registers (``net_in_steer.port_data``, ``host_hub.skid_data``). Their minimum input delay counts from the register nearest the mean arrival, and with about 900 ps of insertion at SS the early and late derates leave about 135 ps between that register's early arrival (793 ps) and a port register's late arrival (928 ps) with no reconvergence credit. Each such input needs 60 to 100 ps of delay. The port registers themselves lie within 30 ps of the mean at SS.
- The worst setup paths after the stage are clock gate enables (``u_host_out.g_sink[3].u_sink.u_head_gate``, ``u_host_hub.u_stage1_gate``), which are checked at the gate's clock pin ahead of its branch, and ``u_host_out.lane_credit[4]``.
- Insertion stays at about 920 ps at SS: 191 ps from the PLL to the clock-good gate, about 380 ps of trunk to the far slice column and the slices' 360 ps.
