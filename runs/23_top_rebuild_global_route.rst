Top rebuilt to global route, and the first top DRC and LVS
===========================================================

We rebuilt the top from synthesis on the slice's routed views with the fixes that the first sign-off called for, and took it to global route. The routed top of commit 38bd8e0 got its first DRC and LVS runs. Builds: the top of commit 0bba32c (flow, constraints and RTL as at commit 82960e3) in the build folder, up to ``5_1_grt.odb``; slice views from the slice build of commit 34888c7 (flow and RTL of commit 5c1f033). Detailed routing was not started, because it takes about three hours.

DRC and LVS of the routed top of commit 38bd8e0
-----------------------------------------------

``signoff run --only drc,lvs`` at seven threads (run lingcod-decks-old, 5,208 s). The deck ran on 832 of the die's 4,160 windows of 10 um.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - 3 of 8 items; 88 markers in five rules that stock blocks never break: M5.AUX.3 (28), M5.S.1 (14), M5.S.2 (28), M6.AUX.3 (16), M6.S.1 (2). 441,273 markers lie in 19 rules that stock blocks break too, and are not judged.
   * - lvs
     - 6 of 7 items; opens, ports and wells pass; shorts fail: VSS to ``net_in_data[100..102]`` and VDD to ``net_out_data[121]``, ``[158]`` and ``[196]``

Every judged DRC marker lies on the notch's edges: the M5 ones at y = 255.4 to 255.7 um, every 5.4 um from x = 433 to about 500 um (the south strip's pins), and the M6 ones at x = 429 um, y = 266 to 288 um (the west strip's). That is where notch pins overlapped the supply straps, the 29 shorts that the routing check listed. Commit 9b304a4 skips the pin slots beside a strap, and the rebuild below has it. The LVS shorts are those same pins.

What changed for the rebuild
----------------------------

- RTL (commit 1cef5ba): ``port_rst_n`` is the engine reset synchronizer's second stage, so its first stage feeds one flop, as the crossings check asks. Bench 14 of 14 and the four-state reset check pass.
- Scan chains (commits 96ce8ba, 0bba32c): every top chain starts and ends on the engine-domain flop nearest each of its scan ports. For a slice chain, the placement buffers between the port and the slice pin are removed, since they led out towards the slice and back (13 buffers out to x = 59 um on a trial placement, -639 ps).
- Global route (commits 1cef5ba, 96ce8ba): clock nets are routed on M4 to M7. The repair after global route aims 30% under the slew limit and 20% under the capacitance limit.

Figures
-------

Placement, from the stitch log: 73 chains of 1,477 to 1,494 flops, each chain end at most 214.6 um from its port. The scan shift simulation of all 73 chains passes on this build's placement with the slice's placement (``scripts/scan_shift.sh top``, 231 s).

Tree stage (``4_1_cts.log``): levelling took the top registers to 880.8 to 975.5 ps at SS (mean 924.9), with 1,101 gate pads and 3,363 leaf pads. Slice pins arrive at 584.5 to 599.5 ps. Repair left setup at -87.9 ps and hold at -57.9 ps with 10,181 hold buffers.

The scan ports now meet the func budget at the tree stage, with propagated clocks and placement parasitics at SS (our own probe, the project's SDC):

.. list-table::
   :header-rows: 1

   * - path
     - routed top of commit 38bd8e0 (sign-off)
     - rebuild, tree stage
   * - from ``scan_in``
     - -440.3 ps
     - +190.2 ps
   * - to ``scan_out``
     - -468.4 ps
     - +115.3 ps

The worst setup path at the tree stage runs from slice 0's ``scan_out[0]`` to the tail flop beside its port: 610 ps from the slice's clock pin to its output, then 764 ps of wire over about 700 um (-87.9 ps).

Global route: 0 overflow, 2,663,461 um; 75 minutes, 51 of them in the repair after routing, which found 2,095 slew and 12 capacitance violations within its margins and inserted 3,252 buffers. Setup repair ended at -106.0 ps.

Top register clock arrival at SS and FF, one corner a session, on the placement estimate after the tree and on the global-route estimate:

.. list-table::
   :header-rows: 1

   * - build
     - SS min to max (ps)
     - SS spread
     - FF min to max (ps)
     - FF spread
   * - commit 38bd8e0, global route (clock on M2 and M3)
     - 938.0 to 1,150.9
     - 212.9
     - 603.4 to 811.1
     - 207.7
   * - rebuild, tree stage (placement estimate)
     - 880.8 to 975.5
     - 94.7
     - 561.1 to 611.4
     - 50.3
   * - rebuild, global route (clock on M4 to M7)
     - 892.5 to 1,082.4
     - 189.9
     - 568.5 to 758.1
     - 189.6

Routing the clock higher took 68 ps off the latest register, but the spread on the global-route estimate is still twice that of the tree stage. The registers at the spine's west end (x below 100 um, y 150 to 200 um) arrive 174 ps later on the global-route estimate than on the placement estimate, against a median of 17 ps over all 34,227 registers. The trunk to the far west is longer than the M5 estimate that the levelling pads were counted on. On a copy of the global-route database, we ran the levelling again on global-route parasitics, with the new pads left without parasitics (our own probe at SS). It took the registers to 1,066.4 to 1,147.1 ps, a spread of 80.7 ps, but it raised their mean from 949.4 to 1,098.5 ps with 2,994 more pads, about 150 ps past the slices' flops. So the far-west branches must get faster, because slowing the others down does not work. That change was not made.

Other findings
--------------

- The engine clock outputs' -724.9 ps in the first sign-off is their falling edge. The constraints hold both edges of the output to the rising edge of ``clk_eng``, so the fall, which starts half a period later, is checked half a period early. With each edge held to the edge that launches it, our probe of the tree stage reads -227.1 ps at SS. That is the insertion miss itself. The constraint change waits for the next top synthesis, since the constraints file is part of every stage's inputs.
- Gate-level runs: the top's gate-level bench simulates the slices as RTL. The slice's merge pipeline, merge tables and record queue enable their assertions from ``unit_rst_n``, a register without reset that follows the slice's reset port one edge late. So on the first engine edge after power-up, at 617 ns, a slice whose ``unit_rst_n`` started at 1 checks state that no reset has cleared yet. The RTL bench without assertions passes from all ones and three random starts (40 of 40). A change that also gates those assertions with the slice's reset port passed gatesim 20 of 20 on the netlists of commit 38bd8e0 in a scratch copy. It changes the frozen slice RTL, though not its netlist, and so waits for the next slice build.
- Hold after the tree is bound by port registers. On the rebuild's tree stage at FF (our own probe, placement parasitics), ``net_in`` port registers such as ``u_net_in_steer.port_data[500]`` miss by 68 ps. They are clocked 95 ps after the mean arrival that their input delay counts from, and repair gave each path two BUFx2 of 12 ps. Every HB delay cell (HB1xp67 to HB4xp67) matches the ``*xp*`` pattern in the flow's don't-use list, so repair has no delay cell. Freeing them changes the flow's settings, which every stage's inputs include, so it waits for the next top synthesis.
- Mutants: the bench's flush-row check and a reset during a flush of each slice catch the flush-scan reset mutant. ``signoff run --only bench,mutants`` on commit 82960e3 (run t7_top_mutants): bench 14 of 14, mutants 90% of all (27 of 30) and 90% of control (18 of 20, 85% before). Five survivors are left, and ``signoff/pending`` explains each.

Detailed-route trial
--------------------

To see whether the clock on M4 to M7 costs routability, we started a detailed route of a copy of the rebuild's global route at ten threads and stopped it at the end of the session. Its first pass left 73,523 violations in 40 minutes (M2 eolKeepOut 17,667, M2 shorts 4,212, M4 shorts 3,444), against 70,903 in 33 minutes at fourteen threads for the build of commit 38bd8e0. M4 to M6 carry a few hundred more and M2 a few hundred fewer. The routed top of commit 38bd8e0 came down to 2 violations from a similar start.

Not run
-------

Detailed route to the end, fill and GDS of the rebuild; its sign-off and own checks. The constraint audit (clocks, sdc, constrained, exceptions) of the routed top of commit 38bd8e0 was started again at ten threads and had not ended when this record was written.
