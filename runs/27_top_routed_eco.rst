The routed ECO's failed routing, and the routed top without it
===============================================================

The top of ``runs/26_top_new_layout_route.rst`` (placement of commit e9fee14, global-route stage and detailed route of commit 007617b, on the routed slice's views of commit d8716e4) was detail-routed with no violation, but its routed ECO (``flow/scripts/top_eco.tcl``) had counted millions of violations in its router's first pass, for a cause not found. This record finds that cause, runs the ECO again without it, and then takes the routed top without the ECO through fill, GDS, the final report and sign-off.

Cause of the violations
-----------------------

Probes of our own, each a short OpenROAD session outside the build, on copies of the routed databases:

.. list-table::
   :header-rows: 1

   * - probe
     - what it ran
     - result
   * - re-route, unchanged
     - ``5_2_route.odb`` as routed, ``detailed_route`` at eight threads (every net keeps its wires and guides)
     - 386 violations 10% into the first pass (6.5 minutes), 640 at 20%; stopped there
   * - wires after extraction
     - ``5_2_route.odb``; every 50th net's wire (3,141 nets) compared before and after ``extract_parasitics``
     - all 3,141 wires rewritten: the router's paths and vias, in the order it wrote them, become one ordered path from the driver (net ``_000049_``: 23 wire entries before, 5 after)
   * - re-route after extraction
     - as the first, with ``extract_parasitics`` before ``detailed_route``
     - 1,833,946 violations 10% into the first pass (8 minutes, 28.5 GB); stopped there

So the routed ECO's own extraction, in the session that then ran the detailed router, was the cause: the router reads the rewritten wires as its starting routes, and counts them as violating. The commit that adds this record moves the extraction into a session of its own (``flow/scripts/top_eco_rc.tcl``), which writes only the parasitics that the ECO reads, and writes the ECO's database before the extraction that gives the figures after routing. The flow's own final report already writes its database before it extracts.

The ECO run again
-----------------

``make -o build/cxe_slice/abstract.done top-eco NUM_CORES=14``, from the same ``5_3_fillcell.odb``. The repairs gave the figures of ``runs/26_top_new_layout_route.rst`` again, to the picosecond (setup -65.3 ps on 13 endpoints, hold -61.0 ps on 31, 117 slew violations; 2,851 cells added, 4,038 routed nets without wires), and the router took only the changed nets (54,115 vertical track-assignment wires). Its first pass counted 9,921 violations at 10% (4.1 minutes), 15,587 at 20%, 17,586 at 30%, 25,701 at 40% and 27,414 at 50% (15.1 minutes, 33 GB), and then stopped with an error::

    [ERROR DRT-1231] Pin u_host_out.u_output.skid_data\[293\]$_DFF_P_/SE does not have access point

The flop, its master and its site are unchanged by the ECO, its scan-enable net ``net55479`` kept its wires, and the ECO added no cell within 2 um of it (the only neighbours that changed are fillers, which the ECO removes before routing; probe on the ECO's database, written by a copy of the stage). The nets that keep their wires had their guides cleared, so that the router would take only the changed nets, and a first reading was that a net with wires but without guides is taken from its wires alone and stops the router where a pin's access points lie outside the window that the wire reaches.

A second run kept every net's guides (commit 371c6ed, ``make -o build/cxe_slice/abstract.done top-eco TOP_ECO=1 NUM_CORES=10``, from the ECO's database of the edit stage, whose repairs gave the same figures again). The router took every net again (841,809 vertical track-assignment wires), counted 7,820 violations at 10% of its first pass (5.7 minutes), 11,283 at 20%, 12,525 at 30%, 18,455 at 40% and 19,523 at 50% (20.7 minutes, 25 GB), and stopped with DRT-1231 on the same pin. So the guides were not the cause: by the router's source, its first pass on a routed database takes each net that has wires from those wires, guides or none, and this pin is reached so on both runs.

A third run (commit 58e3c80, ``make -o build/cxe_slice/abstract.done top-eco TOP_ECO=1 NUM_CORES=12``, same database) catches the error, takes the pin from the logged message, and releases its net (``net55479``, 19 pins): the net loses its wires, keeps its guides, and the router starts again in the same session. Its first attempt repeated the second run to the picosecond and to the violation (19,523 at 50%, then DRT-1231 on the same pin, 28 minutes with pin access). The second attempt passed that point: its first pass counted 27,339 violations at 10%, 39,037 at 50% and 55,368 at its end (38.4 minutes, 28.9 GB at most), against 75,410 in the first pass of the top's own detailed route, and its second pass was at 38,939 after 50% (19.1 minutes) when the run was stopped at the end of the session, unfinished; nothing of it was kept, and ``eco.done`` is not set. Why the second attempt started from three times the violations of the first is not known.

The same commit splits the ECO into two stages, so that routing can be tried again from the repaired database: ``eco_edit`` (extraction, repairs, legalisation, incremental global route; writes ``5_4_eco.odb``) and ``eco`` (``flow/scripts/top_eco_route.tcl``: guides, detailed route, fill, figures; writes ``5_route.odb``). Until the ECO's route completes on the top, the Makefile's default is ``TOP_ECO=0``, which keeps the router's result as ``5_route.odb``.

The routed top without the ECO
------------------------------

``make -o build/cxe_slice/abstract.done top-final NUM_CORES=14`` with ``TOP_ECO=0``: fill, final report and GDS in about 17 minutes. The picture is the final GDS, M4 to M6 (``make runs/lingcod_cxe_final.png``).

.. image:: lingcod_cxe_final.png

Sign-off by groups
------------------

``signoff run signoff/lingcod_cxe.toml --record`` by groups, each in a folder of its own, started together after the final stage: ``--only timing`` at four threads (run s10_timing), ``--only layout`` at two (s10_layout), ``--only lock,logic,gatesim,levels`` at two (s10_logic), and, after the scan lockup latch was listed (commit 7355ef3), ``--only structure`` at one (s10_structure). DRC and LVS were not run: the decks at the top take about 28 CPU-hours and 21 GB at eight threads (``runs/22_top_first_signoff.rst``, ``runs/24_top_rebuild_routed.rst``), which did not fit beside the other groups.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - lock, equiv, crossings
     - pass, 2 of 2, 6 of 6 and 8 of 8
     - s10_logic
   * - rtl
     - pass, 7 of 7; 2,877 of 113,896 compare points rest on 20,000 random cycles, the rest are proved (2,018 s)
     - s10_logic
   * - structure
     - failed on one latch not listed, ``scan_lockup_1``, the scan lockup latch; listed with its reason, it passes 7 of 7
     - s10_logic, s10_structure
   * - gatesim
     - every one of 24 items passes; the check fails only because its pending row was left, which is now removed
     - s10_logic
   * - levels
     - every item passes (the slice's whole run of commit d8716e4 holds for this GDS and RTL); fails only because its pending row was left, which is now removed
     - s10_logic
   * - size
     - open: 111,900 cells without buffers and ties, against 48,000
     - s10_logic
   * - placement, power, grid, macros
     - pass, 4 of 4, 4 of 4 (332.2 mW), 9 of 9 and 11 of 11
     - s10_layout
   * - routing
     - every item passes (no open, short or rule violation, 2,434,172 um; 4,011 s); fails only because its pending row was left, which is now removed
     - s10_layout
   * - ir
     - open, 1 of 3: VDD 2.127% (14.9 mV at slice 5), VSS 4.999% (35.0 mV at the PLL), against 1.6%; VDDPLL passes
     - s10_layout
   * - antenna
     - not applicable (the kit has no antenna rules)
     - s10_layout
   * - parasitics, corners
     - pass, 3 of 3 and 14 of 14
     - s10_timing
   * - slack
     - open, 37 of 54: setup -277.0 ps at SS in func (1,077 endpoints; the south-west branch near row tap's FIFO count into its down_data), -63.3 ps at TT; output_setup -252.9 ps at SS on ``eng_clk_west``; hold -103.6 ps at SS (319 endpoints), -88.0 ps at TT, -99.3 ps at FF (1,825 endpoints), on scan-input and scan paths into branch flops' SI pins; bypass and shift within 3 ps of func for hold, and shift setup passes
     - s10_timing
   * - electrical
     - open, 0 of 19: 693 pins over the slew limit at SS (153 at TT, 161 at FF), worst ``place32808/A`` at 892.3 ps; 2 pins over the capacitance limit at SS (3 at FF)
     - s10_timing
   * - constrained, exceptions
     - pass, 26 of 26 and 3 of 3
     - s10_timing
   * - clocks
     - failed, 11 of 15: port skew 58.4 ps against 55.6 ps in func at SS (65 of 2,595 port registers); clock slew 168.1 ps against 60 ps at TT on 74 far host-out sink flops, in every mode
     - s10_timing
   * - sdc
     - failed, 27 of 30: the engine clock outputs' minimum output delay, set against the ideal clock edge, reads 0.850 ns against the registers' mean clock arrival, where the budget wants at most 0 (and likewise in bypass and shift); the constraint audit of the three modes took 2 h 54 min of the group's run
     - s10_timing
   * - record
     - the timing group wrote its figures to ``runs/signoff.csv`` (setup -277.0 ps, hold -106.1 ps, 232,790 timed endpoints, 21 exceptions over 406 endpoints); the layout and logic groups wrote their figures to ``runs/signoff.csv`` (synthesized cells 123,967, cell area 25,476 um2, core 406,470 um2, wire 2,434,172 um, power 332.23 mW)
     - s10_layout, s10_logic
   * - drc, lvs
     - not run (see above)
     -
   * - design, bench, coverage, mutants
     - not run on this build; they read no layout, and passed on this RTL in runs bench_new and top_mutants and in CI
     -

Own checks
----------

On the same build; each command as the README gives it, with ``CHECK_STAGE=routed``.

- ``make flat-timing`` (both netlists, each slice copy's SPEF, four threads, 53 minutes for six runs): every register clock pin has a rising edge in every mode, shift included (0 of 111,233 in shift, 0 of 111,234 in func and bypass). In func, setup -277.0 ps at SS (TNS -59,392.7 ps) and hold -138.5 ps at SS and -147.5 ps at FF (TNS -279,184.3 ps); the worst boundary path at FF runs from slice 3's flit output into the south-west branch tap's local FIFO (-147.5 ps), which sign-off, reading the slice from its Liberty views, sees 48 ps better. In bypass, setup -270.3 ps at SS (engine clock outputs) and hold -141.4 ps at SS and -147.5 ps at FF. In shift, setup -245.9 ps at SS, only on the engine clock outputs (``eng_clk_west``, and ``eng_clk_notch`` at -207.7 ps), and hold -145.4 ps at SS and -147.5 ps at FF, on the same paths as in func. On the rebuild of commit 0bba32c, shift had read hold -780.3 ps at SS and -487.9 ps at FF, measured with the clocks stopped at every clock gate and so from the wrong reference (``runs/24_top_rebuild_routed.rst``).
- ``make clock-report``: skew 196.4 ps over 111,218 sinks behind the gate (slice 7 at 815.0 ps to a flop of host-out's sink 2 at 1,011.4 ps), insertion 1,011.4 ps, against 100 ps and 600 ps; the top's registers 845.8 to 1,011.4 ps (mean 906.4), each slice 93 ps of spread (means 855.1 to 883.8 ps); the engine clock outputs at 759.8 ps (``eng_clk_west``) and 717.9 ps (``eng_clk_notch``) against 600 ps. The annotation item now passes: the trees' dummy loads no longer count.
- ``make check-layout``: passes: no SLVT cell at either level, slice utilization 0.527, channels 9.94 to 10.08 um, no cell within 8 um of the PLL and no other signal net over it below M8.
- ``make scan-shift-top`` on the routed netlists of both levels (``SCAN_SLICE_DB`` and ``SCAN_TOP_DB`` at ``6_final.odb``): SCAN SHIFT PASS, 73 chains, 458 s, one lockup latch on the chains, with the engine tree delayed by 1 ns in the simulation.
- ``make handoff`` (two threads, 16 minutes): the LEF (796.8 x 511.92 um with the notch as OVERLAP, 13 obstructions cut back to the outline), ``lingcod_cxe_ss.lib`` and ``lingcod_cxe_ff.lib`` (2,215 pins; arcs only on ``ref_clk`` and ``ref_rst_n``), one SDC per mode, both netlists, the GDS, both levels' SPEF and the PLL views in ``build/handoff``.

Hold of the scan link through the lockup latch, a probe of our own on the flat routed top (``scripts/flat_timing.tcl`` loaded with its report left out, then ``find_timing_paths`` through ``scan_lockup_1``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - into the latch, hold
     - out of the latch into the engine flop's SI, hold
     - out of the latch, setup
   * - shift, SS
     - +98.8 ps
     - +4,462.4 ps
     - +5,292.6 ps
   * - shift, FF
     - +38.2 ps
     - +4,648.4 ps
     - +5,184.4 ps
   * - bypass, SS
     - +98.8 ps
     - +4,489.4 ps
     - +5,255.9 ps
   * - bypass, FF
     - +38.2 ps
     - +4,662.1 ps
     - +5,165.8 ps
   * - func, SS
     - +98.8 ps
     - no path: the hold between the reference and engine clocks is a false path of the clock-domain crossing
     - +784.9 ps
   * - func, FF
     - +38.2 ps
     - no path (as at SS)
     - +906.7 ps

The latch (``DLLx3`` after the flow's sizing) sits on the link from ``pll_reset_delay[1]``, the last reference-domain flop of its chain, into the south-east branch's near row tap. In shift the latch opens at the falling edge of the test clock, so the engine flop, which captures about 875 ps after the rising edge at SS, sees the new value half a period later; without the latch the same link had read -2,725.6 ps on a trial clock tree (``runs/25_new_layout_fixes.rst``).

Not run
-------

DRC and LVS of the top; a whole sign-off run of the top, which goals needs; the routed ECO's detailed route to its end, and so the ECO's fill, final report and sign-off; flat timing and sign-off on a repaired top. The scan shift check ran on the routed netlists only with the engine tree delayed by a fixed 1 ns, not with the extracted delays.
