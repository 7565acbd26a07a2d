Top global-route layer adjustment and density, and the detailed route that followed
===================================================================================

Runs: commit 0b4c2cf with the changes named below, on the same machine and with the same tree-stage database of the top (``4_cts.odb`` of the rebuild of commit 0b226e5, slice tree-stage views, ``runs/19_fresh_rebuild.rst``). Each variant ran ``make top-global-route TOP_SLICE_STAGE=abstract_cts`` in a build folder of its own, side by side; the chosen one then ran ``make top-route TOP_SLICE_STAGE=abstract_cts NUM_CORES=14``. The chosen hook is commit e467eae.

Why
---

The rebuild's first detailed-route pass, with the platform's global-route adjustment of 0.25 on every layer, took 135 minutes at seven threads and left 85,316 violations, most of them on M2 (eolKeepOut 22,774, Recheck 9,111, Short 8,086, EOL 4,238), while M5 carried 10.4% of its global-route capacity and M7 1.1%. Less M2 and M3 in the global route, and more of the upper layers, was the first thing to try; a lower placement density, which thins the blocks of cells that the placer packs at 0.55 inside a spine that would hold them at 0.23 (GPL-1004), was the second.

Global route
------------

Demand in global-route tracks, from the flow's final congestion report; stage minutes from its log. The variants shared the machine's 15 cores, so their times are not comparable with each other.

.. list-table::
   :header-rows: 1

   * - variant
     - M2 demand
     - M3 demand
     - overflow
     - wire (um)
     - setup after the stage's repair
   * - 0.25 on every layer (rebuild, ``runs/19_fresh_rebuild.rst``)
     - 906,748 (28.9%)
     - 1,006,814 (24.5%)
     - 0 after 11 extra iterations
     - 2,639,041
     - -32.3 ps, 2 endpoints
   * - 0.6 M2, 0.45 M3, 0.2 M4, 0.15 M5 to M7
     - not reached
     - not reached
     - still overflowing after 21 extra iterations; stopped
     - not reached
     - not reached
   * - 0.5 M2, 0.35 M3, 0.15 M4 to M7 (chosen, commit e467eae)
     - 632,260 (30.4%)
     - 927,194 (27.1%)
     - 0 after 14 extra iterations
     - 2,666,597
     - -86.6 ps, 9 endpoints, TNS -221.0 ps
   * - placement density 0.40 with the 0.6, 0.45, 0.2, 0.15 adjustment
     - not reached
     - not reached
     - still overflowing after 21 extra iterations; stopped
     - not reached
     - not reached

The chosen variant's stage took 82.4 minutes at five threads: pin access 29.3, global route 26.7 (14 extra iterations), repair_design 11.4, repair_timing 6.1. Usage on the other layers: M4 36.6%, M5 12.6%, M6 34.8%, M7 1.7%.

Its nine setup misses are the host hub's clock-gate enables and the stage-1 registers behind them (OpenSTA on the stage's database with global-route parasitics, slow corner): ``u_host_hub.u_stage1_gate`` ENA -88.3 ps, ``u_main_gate`` ENA -45.5 ps, ``stage1_needed[6]`` -45.4 ps, ``stage1_needed[7]`` -12.3 ps, slice 7's ``flush_context[1]`` -8.6 ps, and four more between -8 and -5 ps. The worst path starts at a queue count register clocked at 1,048.8 ps and ends at a clock gate clocked at 662.6 ps, so the gate's early clock takes 386 ps of the period; in it an OA211x2 drives 26.7 fF at 141 ps of slew. This is the clock-gate enable item already open; it was -32.3 ps on two endpoints with the 0.25 adjustment.

The density variant's tree stage, for the record: placement 18.2 minutes, tree 32.2; mean insertion 924.9 ps at SS and 579.4 ps at FF; setup -36.2 ps after the tree's repair; the hold repair stopped at -81.9 ps after 4,730 buffers (RSZ-0064), against -98.5 ps after 4,614 at density 0.55.

Detailed route
--------------

Fourteen threads; pin access 10.6 minutes.

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
     - peak memory
   * - 0, adjustment 0.25 (rebuild, seven threads)
     - 85,316
     - 135
     - 24.8 GB
   * - 0, adjustment 0.5, 0.35, 0.15
     - 74,468
     - 71.7
     - 27.6 GB
   * - 1, adjustment 0.5, 0.35, 0.15
     - 16,177
     - 99.2
     - 29.3 GB

Violations after pass 0 with the chosen adjustment, by layer (the router's table, main kinds):

.. list-table::
   :header-rows: 1

   * - kind
     - M2
     - M3
     - M4
     - M5
     - M6
   * - eolKeepOut
     - 18,615
     - 1,972
     - 4,004
     - 754
     - 212
   * - Recheck
     - 9,233
     - 6,501
     - 2,419
     - 760
     - 300
   * - Short
     - 4,454
     - 1,354
     - 3,218
     - 668
     - 1,053
   * - Metal Spacing
     - 1,448
     - 3,673
     - 2,880
     - 806
     - 389
   * - EOL
     - 2,998
     - 607
     - 721
     - 89
     - 52

Cut spacing adds 1,220 on V3 and 891 on V4. Against the 0.25 run, M2 shorts fell from 8,086 to 4,454 and M2 eolKeepOut from 22,774 to 18,615; M3 metal spacing fell from 4,679 to 3,673. M2 still holds about half of the total.

What was not run
----------------

After the second pass (the router's pass 1) the largest kinds are M2 eolKeepOut 4,446, M3 metal spacing 1,715, M4 eolKeepOut 1,293, M2 Recheck 1,097, M2 EOL 908 and M6 Rect Only 865. The route was in its third pass when this record was written; the router writes its violation report only every fifth pass, so no map of where the violations sit was read. Fill, GDS, the top's sign-off, flat timing, the clock report and the layout checks on the routed top have not run. The slice's first pass for comparison (``runs/19_fresh_rebuild.rst``): 20,583 violations on about a third of the cells, clean after eight passes.
