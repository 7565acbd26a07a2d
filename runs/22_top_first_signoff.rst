Top routed to GDS, and its first sign-off
=========================================

Runs: the build folder of commit 38bd8e0's global route (made in the run of ``runs/21_top_route_notch_pins.rst``, on the slice's tree-stage views), then, at commit 7003c24 whose flow files equal 38bd8e0's, ``make top-route TOP_SLICE_STAGE=abstract_cts`` (fourteen threads), ``make top-final TOP_SLICE_STAGE=abstract_cts`` (seven threads) and ``make runs/lingcod_cxe_final.png``. The sign-off command was then run on that layout group by group, each group in a folder of its own, since a whole run did not fit the time left (see Sign-off below). The own checks ran with ``CHECK_STAGE=routed``. The slice's build is the one of ``runs/21_top_route_notch_pins.rst`` (commit 34888c7, unchanged flow and RTL since commit 5c1f033).

.. image:: lingcod_cxe_final.png
   :width: 600

Detailed route
--------------

Fourteen threads; pin access 5.9 minutes; 184.2 minutes in all; peak 29.6 GB. Pass numbers are the router's. It ended after pass 60 with two violations, both M6 spacing between the wire of ``net_in_data[425]`` and the notch's blockage at its west edge (x 429.35 um, y 270.1 and 278.3 um). 2,363,695 um of wire and 1,920,734 vias.

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 70,903
     - 32.5
   * - 1
     - 13,924 (239 on the notch's west pin strip, 6,443 in the host hub)
     - 45.4
   * - 2
     - 11,329 (311 on the west strip, 171 on the south strip, 5,863 in the host hub)
     - 33.5
   * - 3
     - 825 (405 in the host hub)
     - 21.1
   * - 4
     - 166
     - 6.4
   * - 5 to 8
     - 117, 96, 83, 80 (none in the host hub; 39 on each notch strip)
     - 2.9, 1.7, 2.0, 2.2
   * - 9 to 20
     - 80, 80, 36, 30, 30, 26, 26, 25, 86, 40, 40, 32
     - 0.1 to 7.3 each
   * - 21 to 60
     - from 32 to 2 by pass 32, then 2 to 13 and back to 2
     - under 1 each, but 2.5 and 3.5

The first route of ``runs/21_top_route_notch_pins.rst`` (pins off their tracks, twelve threads) stood at 1,408 after pass 16; this one had 25.

Faults found after the route
----------------------------

Two faults of the floorplan and pins were found on this layout. Neither shows in the router's report; sign-off shows them as a VSS drop and as shorts. Both are mended for the next build (see Changes).

- Rails at the notch. ``check_power_grid`` (OpenROAD, ``-dont_require_terminals``) on the global-route database found 14 taps, one end cap and 9 cells of the row just below the notch's south edge (y 255.69 to 255.96 um, x 432 to 796 um) with no path to VSS. That row's top rail is centred on the notch edge, half inside the notch's routing blockage, and pdngen left it out. VDD was whole. Sign-off's grid check passes this layout (9 of 10 items; the tenth is the pending row, which it asks to remove).
- Pins on straps. 14 of the south strip's M5 pins overlap a VDD strap and 15 of the west strip's M6 pins a VSS strap: shorts from a signal pin to a supply, found by a probe over the pin and strap shapes of ``3_place.odb``. After pass 8, 40 of the 80 violations lay between such pins, their wires and the straps; the later passes moved the wires but cannot move a pin. Sign-off's routing check lists the same 29 shorts.

Sign-off
--------

``signoff run signoff/lingcod_cxe.toml`` by groups. The first runs (folders ``top_logic``, ``top_layout``, ``top_decks``, ``top_timing``, ``top_function_project``) started at the same time; ``top_decks`` was stopped by hand, and ``top_layout``, ``top_timing`` and ``top_function_project`` were stopped by mistake while their checks were running, so for them only the lines that the command printed before it stopped are quoted, and they have no report. The second runs (``top2_timing``, ``top2_macros``, ``top2_mutants``) repeat what the first left unjudged. ``top_struct`` and ``top_equiv`` ran after configuration changes, listed under Changes.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - lock, design
     - pass (2 of 2, 14 of 14)
     - top_function_project (printed)
   * - bench, coverage
     - pass (14 of 14 in 989 s, 3 of 3)
     - top_function_project (printed)
   * - mutants
     - pass: 90% of all and 85% of control mutants caught; six survive (``signoff/pending``, top_mutant_survivors)
     - top2_mutants
   * - gatesim
     - fail, 0 of 20: every test fails from the third random start and from all ones, on both netlists, at 617 ns in the latency assertion of slice 4's merge pipeline; the first two starts pass
     - top_function_project (printed)
   * - size
     - open: 104,260 cells without buffers and ties (116,007 with them), 34,246 registers, against 48,000
     - top_logic
   * - structure
     - fail before the configuration change (9 constant outputs and 60 unread inputs, all reserved or fixed by the interface); pass after it, 7 of 7
     - top_logic, top_struct
   * - crossings
     - fail, 5 of 8 after the configuration change: the engine reset synchronizer's first stage feeds two flops
     - top_struct
   * - equiv
     - fail before (56 of 3,474 slice scan inputs, rewired by the stitch); pass after, 6 of 6
     - top_logic, top_equiv
   * - rtl
     - fail: 3,735 of 34,315 registers' next states, all behind the configuration decoder's recoded state
     - top_logic
   * - placement
     - pass, 4 of 4
     - top_layout (printed)
   * - grid
     - 9 of 10: every real item passes; the tenth asks to remove the pending row, which now is removed
     - top_layout (printed)
   * - power
     - pass, 4 of 4: 59.99 mW (clock 23.22 mW), the slices and the PLL as their Liberty states
     - top2_macros
   * - ir
     - fail: VSS 221.76% (1,550 mV at ``clkbuf_trunk_17``, 727.5 um, 255.96 um, the row that lacks its VSS rail); VDD 1.10% and VDDPLL 0.10% pass against 1.6%
     - top2_macros
   * - macros
     - fail, 10 of 11: the slice's routed LEF differs from the tree-stage LEF that the top was built on (obstructions on the threshold layers and M1 to M6)
     - top2_macros
   * - routing
     - fail, 4 of 6: the router's two M6 spacing violations at the notch edge, and 29 shorts, the 29 notch pins that overlap a supply strap (VDD to ``net_out_data[496]`` on M5 at 432.8 um, 255.5 um, and 28 more); no open net among 152,447, no wire outside the die or above M7; 2,363,696 um, 1,920,734 vias; 3,663 s
     - top2_macros
   * - antenna
     - not applicable (the kit has no antenna rules)
     - top_layout
   * - corners, parasitics
     - pass, 14 of 14 and 3 of 3
     - top2_timing
   * - slack
     - fail, 33 of 54: setup at SS -440.3 ps (``scan_in[0]`` into the PLL lock synchronizer's scan pin, 456 endpoints), -724.9 ps on the engine clock outputs; hold -129.4 ps at SS, -159.3 ps at TT, -175.9 ps at FF (scan paths between the taps' FIFO entries, 6,732 endpoints at FF); bypass: engine clock outputs -5.2 ns at SS, hold -452.7 ps
     - top2_timing
   * - electrical
     - fail, 0 of 19: 902 pins over the 320 ps slew limit at SS (63 at TT, 48 at FF), worst ``slice_pin_buffer_419/A`` at 793 ps; 2 pins over the capacitance limit (24.6 fF against 23.0 fF)
     - top2_timing
   * - clocks, sdc, constrained, exceptions
     - not finished when this record was written: its constraint audit was still running (func at SS)
     - top2_timing
   * - levels
     - fail: the slice's own run on this GDS had not ended; it then gave SIGNOFF PASS (run cxe_slice, 27 passed)
     - top2_mutants
   * - goals, record
     - not judged (a run of one group has no figures for them)
     - top2_mutants
   * - drc, lvs
     - not run to the end (stopped)
     - top_decks
   * - frozen, rebuilt, faults
     - not applicable (nothing listed)
     - top_logic, top_function_project, top2_mutants

Not judged: ``drc`` and ``lvs``. The command cut the top's GDS into 832 windows for the DRC deck and took about two minutes a window on one thread (three windows done in ten minutes at three threads), about 28 CPU-hours; the run was stopped, and LVS had not started. ``goals`` and ``record`` read figures from other checks of the same run, so they have nothing to judge in a run of one group; they need a whole run.

Own checks
----------

``make flat-timing``, ``make clock-report`` and ``make check-layout`` with ``CHECK_STAGE=routed`` on this top and the slice build of commit 34888c7 (two threads each). ``make own-checks-selftest`` was not run on these databases.

- Flat timing (both netlists, each slice copy's SPEF by instance): in func, setup WNS -724.9 ps at SS (the engine clock outputs; -387.9 ps from a slice register to ``scan_out[18]``), hold -180.7 ps at SS and -218.8 ps at FF, worst from slice 3's flit output into the south-west branch tap's local FIFO; in bypass, setup -5,185 ps at SS (engine clock outputs against the reference clock) and hold -452.7 ps at SS and -332.2 ps at FF; in shift, setup -5,161 ps and hold -776.7 ps at SS, hold -522.6 ps at FF. Every register clock pin has a rising edge in func and bypass; in shift one pin, the PLL's reference input, has none (1 of 109,047), so the clocked item fails there.
- The annotation item failed in every run on 8,350 pins: the outputs of the clock trees' dummy loads (``clkload*``), which stand on no net (2,646 at the top, 713 in each slice). ``scripts/flat_timing.tcl`` now skips a pin on no net (commit 39c3edd); the flat runs were not repeated with it.
- Clock report, flat from the PLL output at SS: insertion up to 1,101.1 ps (a host-out sink entry) against 600 ps; skew 288.2 ps over 109,032 sinks behind the clock-good gate against 100 ps; slices' means 848.7 to 904.5 ps, each slice spread 78 ps; the top's mean 944.0 ps, spread 227.0 ps; engine clock outputs at 685.5 and 673.2 ps against 600 ps. Every sink is clocked through both multiplexers and the gate.
- Layout: no SLVT cell (150,429 top and 52,713 slice cells), slice utilization 0.526 (plan 0.53), channels 9.94 to 10.08 um (limit 12), no cell within 8 um of the PLL, and no signal net over it below M8 but its own four (152,379 routed nets): all pass.

Changes
-------

Configuration, judged on this layout:

- ``[[allow]]`` for the 60 reserved host-in record bits ([127:113] of each record) and the nine fixed host-out outputs (bits [511:504], ``host_out_tlast``), as the interface states: ``structure`` passes, 7 of 7 (run ``top_struct``).
- ``[[crossing]]`` entries for the reference reset, the PLL's lock, the engine reset and the clock-good bit, as the specification's Resets and Clock-good transfer state. ``crossings`` still fails (run ``top_struct``): the engine reset synchronizer's first stage feeds both its second stage and the copy flop behind ``port_rst_n``, and the scheme allows one flop. The two copies can resolve a metastable first stage differently. Mending it changes the RTL (``cxe_reset_sync``), after the freeze.
- The scan-stitched slice inputs held at 0 in the comparison, as the slice reads them only with ``scan_en`` at 1: ``equiv`` passes, 6 of 6 (run ``top_equiv``; before, 56 of 3,474 macro inputs differed).
- ``[[retimed]]`` for the turn counters of the net-out and host-out arbiters, which synthesis moves behind their schedule lookups.

Flow, for the next build (each checked up to the step it changes, not routed):

- The top floorplan's rows stop one row short of the notch's south edge. On a floorplan and placement with it, ``check_power_grid`` finds both nets whole.
- A notch pin slot beside a supply strap of the pin's layer is skipped: 60 slots on M5 and 35 on M6, and no pin within twice the layer's spacing of a strap at pin placement (nearest 156 nm on M5, 165 nm on M6, against overlaps before).
- Top synthesis without Yosys's FSM pass. The rtl check of the routed top found 3,735 of 34,315 registers' next states unmatched or different, all behind the configuration decoder's recoded state (``state[2]`` and ``state[3]`` only in the netlist). A trial synthesis with ``-nofsm`` of the same RTL, floorplanned with the two changes above and checked with the ``[[retimed]]`` entry, passed ``rtl``: 7 of 7 items in 1,322 s, 2,884 of 107,320 compare points resting on 20,000 random cycles.

Open after this run
-------------------

- The top rebuilt from synthesis with the three flow changes above, on the slice's routed views, then routed, signed off in one whole run and timed flat.
- Hold and the engine clock outputs follow the insertion miss; slew misses and the scan-input setup paths are not yet looked into.
- The engine reset synchronizer (crossings), the gate-level failure from two starts (gatesim), DRC and LVS at the top, the six surviving mutants and ``make signoff`` from a clean checkout.
