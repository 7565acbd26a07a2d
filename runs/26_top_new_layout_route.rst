The top's new layout, from the tree stage to detailed route
============================================================

The top of ``runs/25_new_layout_fixes.rst`` (placement of commit e9fee14, on the routed slice's views of commit d8716e4) had its tree stage built; the repair in its global-route stage had been stopped unfinished. This record takes it through a new global-route stage and on into detailed route. Build: the build folder of that record, from its clock-tree database (``4_cts.odb``), with the global-route stage of commit 007617b; ``make -o build/cxe_slice/abstract.done top-global-route NUM_CORES=14``, then ``make -o build/cxe_slice/abstract.done top-final NUM_CORES=14``.

Global-route stage
------------------

The flow's ``repair_design`` after global route re-routes every net it changes. With the 30% slew and 20% capacitance margins it took 51 minutes on the rebuild of commit 0bba32c (``runs/23_top_rebuild_global_route.rst``) and had covered about 83,000 of 157,000 nets after 80 minutes on this placement. Commit 007617b runs that repair once before global route instead, on placement parasitics, with the same margins and with the test ports' case analysis lifted as before. It leaves the repair after global route out, and the routed ECO (``flow/scripts/top_eco.tcl``) repairs slew and capacitance on the routed top's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - slew and capacitance repair before global route (placement parasitics, margins 30% and 20%)
     - 28.8
     - 2,066 slew and 4 capacitance violations within the margins; 5,695 buffers on 1,722 nets, 670 cells resized
   * - pin access
     - 5.0
     -
   * - global route
     - 15.5
     - 0 overflow, 2,793,122 um on 157,050 nets; M2 31.8%, M3 29.2%, M4 37.9%, M5 13.4%, M6 35.1% and M7 1.8% of capacity
   * - setup repair on global-route parasitics (150 passes a phase)
     - 11.0
     - from -208.6 ps on 1,792 endpoints to -74.6 ps on 95 (endpoint TNS -1,272.7 ps); 113 buffers, 1,118 cells resized (1,044 of them a Vt swap), 135 buffers removed
   * - whole stage
     - 62.3
     - 

The stage's setup repair runs its TNS phase past ``TOP_REPAIR_ITERATIONS`` (the log counts 1,933 passes), so the bound in ``flow/scripts/top_repair_bound.tcl`` holds only its first phase; it ended in 11 minutes.

Detailed route
--------------

Fourteen threads, no other run of ours beside it but single-thread probes; pin access 5.9 minutes, the router 173.2 minutes (2 h 55 min for the step). Pass numbers are the router's.

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
     - violations, rebuild of commit 0bba32c (``runs/24_top_rebuild_routed.rst``)
   * - 0
     - 75,410
     - 38.0
     - 73,523
   * - 1
     - 15,077
     - 51.7
     - 15,123
   * - 2
     - 11,632
     - 37.2
     - 11,780
   * - 3
     - 765
     - 22.5
     - 592
   * - 4
     - 156
     - 7.5
     - 91
   * - 5
     - 25
     - 2.7
     -
   * - 8
     - 1
     - 1.4
     -
   * - 21 (last)
     - 0
     - 0.6
     - 3 (at pass 64)

The route ended with no violation, 2,434,172 um of wire and 2,029,654 vias; by layer M2 360,127, M3 594,281, M4 763,192, M5 251,814, M6 442,304 and M7 22,451 um. The rebuild of commit 0bba32c had 2,347,738 um and three M6 spacing violations at the notch.

.. image:: lingcod_cxe_route.png

The picture is the routed database before fill (``5_2_route.odb``), one box for each placed instance (``make runs/lingcod_cxe_route.png``, drawn as the placement picture is); the slices are the blue blocks and the hatched areas the notch and the PLL's keep-out.

Routed ECO
----------

``make top-final`` went on into the routed ECO stage (``flow/scripts/top_eco.tcl``): parasitics extracted from the routed wires (``5_3_fillcell.odb``), the project's constraints read again over the flow's, func mode at SS and FF in one session. Its log (``5_4_eco.rpt``), figures over both corners:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup endpoints
     - hold WNS (ps)
     - hold endpoints
     - slew, capacitance
     - changes
   * - routed, before repair
     - -277.0
     - 1,075
     - -99.3
     - 1,793
     - 693, 3
     -
   * - after repair_design (10% margins)
     - -132.2
     - 755
     - -99.3
     - 1,793
     - 120, 1
     - 337 buffers on 437 nets (465 slew violations found)
   * - after hold repair (10 ps margin, HB delay cells free)
     - -132.2
     - 755
     - -61.0
     - 27
     - 120, 1
     - 2,506 hold buffers (2,641 endpoints found)
   * - after setup repair
     - -65.3 (``host_out_tvalid``)
     - 13
     - -61.0
     - 31
     - 117, 1
     - 8 buffers, 778 cells resized (662 of them a Vt swap)

These figures are on the routed wires but before the ECO's own cells were routed, so they are estimates for the new nets. Legalisation with the routed cells locked passed on the first try: 2,851 cells added, and 4,038 routed nets lost their wires.

The ECO's detailed route did not route incrementally. Its track assignment took 841,809 vertical wires, against 826,532 in the full route: the routed database holds route guides for 157,030 of its 157,101 nets (counted on ``5_3_fillcell.odb``), and the router routes every net that has guides, on top of the wires that the ECO kept. Ten minutes and 20% into its first pass it counted 2,966,576 violations at 37 GB of memory, and it was stopped; it writes nothing before its end, so ``5_route.odb`` is still the router's result without the ECO, and ``eco.done`` is not set. Commit d68b516 clears, after the incremental global route, the guides of every net that keeps its wires (152,990 nets), and the stage was run again from the same input (``make -o build/cxe_slice/abstract.done top-eco NUM_CORES=14``). Its repairs gave the same figures as above, and its track assignment took 54,115 vertical wires, so the router now took only the changed nets. Its first pass still counted 1,661,335 violations 10% of the way, 2,969,889 at 20% and 3,394,415 at 30% (13 minutes in, 33 GB); the router's marker warnings in the log name new nets of the ECO, on M2 (462) and M3 (920). It was stopped, and the cause was not found in this session. Until it is, the routed ECO cannot serve the top.

Not run on the current design: the routed ECO's routing, fill, GDS and final report; flat timing, the clock report, the layout checks, the scan shift check and ``make handoff`` on a routed top; the top's sign-off. Before the route ended, a dry run of a copy of the ECO script, with placement parasitics in place of the extraction and without the incremental global route, on a copy of the global-route database (one thread, 21 minutes), had passed every step up to routing; a dry run stops before routing, so it could not show this.
