Five defects mended for one new layout
======================================

We mended five defects that the routed rebuild of commit 0bba32c (``runs/24_top_rebuild_routed.rst``) left in the RTL, the constraints and the flow, together with the fixes that its sign-off had called for, so that both levels are laid out once more. This record gives each defect's fault and its absence after the mend, and the state of the new layout at the time of writing.

Builds: the slice of commit d8716e4 (slice RTL and flow as at commit b8bf64d) from an empty build folder (the machine had been replaced, so no earlier result was left); a trial top on the slice's clock-tree views (``TOP_SLICE_STAGE=abstract_cts``), stopped at global route; and the top on the routed slice's views, first at commit d8716e4 and then, from placement, at commit e9fee14. Bench runs: ``signoff run --only bench`` at commit dc8bf03 with the old bench (run bench_fix) and at commit dccdd22 with the two new runs (run bench_new), and a probe build of the bench at commit f68485a, before any change, for the seed comparison.

A command right behind a run end
--------------------------------

The configuration decoder set a drain-pending bit for every slice on each run end and cleared a slice's bit only in a cycle in which the staging queues had settled and the slice's ``send_idle`` was 1. ``send_idle`` included the packer, which holds the open flit of the next run. Once a record of the next run evicted in a slice before the decoder had seen that slice idle, the victim stayed in the open flit until that run ended, the bit never cleared, and a ``SET_RANK``, ``SET_MAP`` or ``SET_SEED`` in that run waited for good with host-in stalled.

Each run end that the hub writes makes every slice send exactly one last-of-run flit. The decoder now counts, per slice, run ends written less last-of-run flits seen on the slice's flit-out port (the header half of each pair), and a slice's drains have finished when its count is zero (commit b8bf64d). ``send_idle`` had no user left and was removed from the slice, with the idle and busy outputs that only it used.

The new bench run ``command_after_run_end`` ends a one-record run and 0, 10 or 30 cycles later opens the next with two keys of one send-table index (slice 1, index 29 at seed 0), followed at once by each of the three commands, from a reset each time.

.. list-table::
   :header-rows: 1

   * - RTL
     - status beats of 9
     - cycles from the records' beat to the status
     - run
   * - commit 06e4d6e (before)
     - 0, host_in_tready held at 0
     - none within 200
     - bench_tests, the new bench on that RTL
   * - commit dc8bf03 (after)
     - 9, with the expected result, busy bits and totals
     - 55, 45 and 25 for gaps of 0, 10 and 30 cycles
     - bench_new

Tap link rates
--------------

A credit-linked link passes an item every cycle only if it has as many credits as its loop has cycles. The loop is the receiver's FIFO write and the sender's credit count, two cycles, and one more for each register on the way. We counted every credit loop into and between the taps from the RTL:

.. list-table::
   :header-rows: 1

   * - link
     - loop (cycles)
     - credits before
     - credits after
     - items a cycle after
   * - flit tap to flit tap
     - 2
     - 1
     - 2
     - 1 half-flit
   * - last flit tap to the net-out merge
     - 5 (lane register, credit register, pairs popped)
     - 5
     - 5
     - 1 half-flit
   * - far row tap to near row tap, three-slice branches (both ends registered)
     - 4
     - 2
     - 4
     - 1 row
   * - far row tap to near row tap, south-east branch
     - 2
     - 1
     - 2
     - 1 row
   * - near and middle row taps to their row sinks (no lane register)
     - 4
     - 4
     - 4
     - 1 row
   * - slice flit-out port to its tap
     - 5 (SRAM read, port register, credit register)
     - 2
     - 2
     - 0.4 half-flit
   * - slice row port to its tap
     - 5 (port register, two credit registers)
     - 3
     - 3
     - 0.6 row

The first and third rows were the defect: the upstream slices of each three-slice branch shared one flit every four cycles, and the last tap idled for a cycle inside every upstream flit. The links between taps now have two and four entries (commit dc8bf03). The slice ports keep their rate, which is above what one slice sends: at 3.5 records a cycle and four records a flit a slice sends 0.11 flits a cycle, and a drain one flit in eight cycles. The south-east lane's row sink, behind one lane register, was sized by its own formula (``FAR_ROW_SINK_DEPTH``) and not counted again here.

The new bench run ``host_rate_four_lanes`` sends four records a beat with all four lanes non-zero and counts the records taken in 10,000 cycles after 5,000 cycles of warm-up (``host_records_four_lanes_per_kcycle``, target 3,500).

.. list-table::
   :header-rows: 1

   * - figure (records per 1,000 cycles)
     - before (RTL of commit 06e4d6e or f68485a)
     - after (RTL of commit dc8bf03)
   * - four lanes, bench seed
     - 3430 (fails)
     - 3670
   * - four lanes, seeds 2 to 6
     - 3432 to 3470
     - 3647 to 3679
   * - workload run, bench seed
     - 3676
     - 3605
   * - workload run, seeds 1 to 6
     - 3608 to 3663 (mean 3637)
     - 3586 to 3655 (mean 3624)
   * - receive aggregate, bench seed
     - 2619 (run dec_2, commit 0a55d55)
     - 2637

The workload run, whose records have about a tenth of their lanes zero, reads a little lower at the bench's seed; over six seeds the two designs lie within each other's spread, and both stay above 3,500. The whole bench passes, 16 of 16 items (run bench_new, 401 s).

Shift timing through the clock gates
------------------------------------

Both levels' constraints held ``test_mode`` at 1 in shift, and ``test_mode`` is the SE pin of every clock gate, the engine gate among them. OpenSTA passes no clock edge through a gate whose SE is held at 1, so a run that read these files timed only the ungated registers, and ``at_mean_arrival`` took the mean of those alone, at the top the reference-domain flops. The case analysis now sits on the select pins of the two test multiplexers, and ``test_mode`` is timed as a static input (commits 06e4d6e and c54d91f). The flat timing script no longer forces the gates' SE to 0 after the constraints are read.

``scripts/flat_timing.tcl`` in shift at SS on the first placement of the top of commit d8716e4 and the slice's placement (estimated parasitics, ideal clocks, two threads), the same databases with each top constraint file:

.. list-table::
   :header-rows: 1

   * - item
     - constraints before commit c54d91f
     - constraints of commit c54d91f
   * - register clock pins without a rising edge
     - 111,218 of 111,233 (fails)
     - 0 of 111,233
   * - paths across a slice boundary
     - none constrained (fails)
     - setup +8,825.6 ps, hold +64.4 ps
   * - setup WNS
     - -9,807.6 ps
     - -6,515.1 ps (the engine clock outputs through the unbuffered tree, as in func)
   * - hold WNS
     - +59.4 ps
     - +20.4 ps

The sign-off command behaved differently: on the new slice's layout, ``signoff run --only timing`` with the slice's old constraints (in a scratch checkout of commit f68485a, run slice_timing_old_sdc) left no case analysis on ``test_mode`` in its effective constraints and counted the port budgets from a gated register, so it already timed every register in shift there (setup +3,567.6 ps at SS, hold +7.5 ps at FF, 36 of 36 slack items). With the new constraints the slice's full sign-off (run cxe_slice) reads setup +3,373.2 ps at SS in shift, now on the path from ``test_mode`` to the gates, and the same hold, +7.5 ps at FF, with the mean clock arrival 387.0 ps at SS in both modes. The shift results of the new top layout are not in yet; they stand in ``signoff/pending``.

Reference-domain scan link
--------------------------

The stitch kept only chain ends off the clock block, so the ten scan flops of the reference domain sat inside an engine chain. In shift both trees run from ``test_clk``, and the engine tree reaches its flops several hundred picoseconds after the reference tree reaches its own, so the link from a reference flop into the next engine flop was a hold race that nothing timed or repaired. The stitch now names each scan flop's tree by its root cell, keeps the other tree's flops together in one chain, and puts a lockup latch (``DLLx1``, transparent while its clock is low) on the launching flop's clock on every link from another tree into an engine flop (commits 45f5d0c, d8574d1 and 773767a). A first version put a latch on the link into the reference group as well, on the engine clock. That link is launched late and has hold to spare, and the latch left it +449.5 ps of setup at SS in shift on a trial clock tree against +5,916.8 ps without, so it was dropped.

Hold of the link out of the reference group in shift at SS, from an sta probe on a trial top (old RTL, the slice's placed views, the case analysis moved to the multiplexer selects in a scratch copy of the constraints), with the latch bypassed and in place:

.. list-table::
   :header-rows: 1

   * - database
     - without the latch
     - with the latch
   * - placement, clock tree not built
     - -6,871.2 ps
     - -1,966.6 ps
   * - after the flow's clock tree stage
     - -2,725.6 ps
     - +1,640.4 ps

On this layout the stitch found 10 flops on the reference tree and 36,424 on the engine tree and put one latch, from ``pll_reset_delay[1]`` into the south-east branch's row tap. The top's scan shift check (``scripts/scan_shift.sh``) now delays the engine tree by 1 ns in its zero-delay simulation and traces chains through the latches. On the trial placement it passed, and it failed, on chain 0 alone, with the latch bypassed, with its clock inverted, with its D tied low, and with the old stitch.

The trial layout on the slice's clock-tree views also showed the tree levelling taking that latch for an early engine register: it padded the latch's leaf and moved five reference flops onto a chain of their own, 470 ps late at FF against 108 ps for the rest, so the tree stage ended with hold at -481.9 ps on the reference group's scan link and -176 ps into the lock synchronizer. The levelling now leaves every register off ``clk_eng`` alone (commit d8716e4), and the trial was stopped.

Hand-off views
--------------

The integration notes said that ``make handoff`` builds every view, and ``make -n handoff`` gave "No rule to make target 'handoff'". The target now writes the LEF (with an OVERLAP outline of the rectangle less the notch, and every obstruction cut back to it), a Liberty model for each corner in a session of its own, one SDC per mode written back from our constraints read on the routed top, and the netlist, and copies the GDS, both levels' SPEF and the PLL views (commit e6532f0). Each writer was run by hand on a trial placed top and stops on a bad input. The Liberty models have no arc at a data port, because the engine clock starts at the PLL output inside the block and the model writer times ports only against a clock that enters at a port; the integration notes say so. ``make handoff`` itself has not run, because no top of the current RTL is routed.

Other changes in this layout
----------------------------

- Gate-level runs: the slice's merge pipeline, merge tables and record queue also arm their assertions from the slice's reset port (commit 06e4d6e), because ``unit_rst_n`` holds any value before the first edge. The netlist does not change.
- The engine clock outputs are constrained edge by edge (commit c54d91f), so their falling edge is no longer checked half a period early.
- The notch's routing blockage starts one minimum spacing of each layer inside the notch's west and south edges (commit ffad01e), for the router's three M6 violations there.
- The hold repair of the top's tree stage may use the HB delay cells (commit 50a290c).
- The flat timing script's annotation item skips drivers whose net has no other pin (commit c54d91f), for the clock trees' dummy loads.

The new layout
--------------

The slice was rebuilt from an empty build folder (``make slice-abstract``, eight threads) and routed with no violation: passes of 20,597, 3,941, 2,756 and on down to 0 violations, 410,322 um of wire and 591,751 vias, 53.7 minutes of detailed route. ``signoff run signoff/cxe_slice.toml`` in full (run cxe_slice, six cores): its first run passed every check but record, because the exceptions figure had gone from 4 to 3 with the shift case on ``test_mode``, and the run repeated with ``--record`` gives SIGNOFF PASS, 27 passed.

.. list-table::
   :header-rows: 1

   * - slice figure
     - rebuild of commit 0b226e5 (run cxe_slice, commit 5c1f033)
     - this layout (run cxe_slice, commit d8716e4)
   * - setup at SS, hold at FF
     - +5.1 ps, +16.2 ps
     - +10.1 ps, +7.5 ps
   * - wire, router violations
     - 412,319 um, 0
     - 410,322 um, 0
   * - cells in the netlist, buffers and ties aside (synthesized)
     - (46,186)
     - 42,609 (46,621)
   * - power in the workload run
     - 34.13 mW
     - 34.15 mW
   * - IR drop, VDD and VSS
     - within 0.4%
     - 0.097% and 0.105%
   * - gate-level runs
     - 20 of 20
     - 20 of 20

The slice's hold margin at FF is smaller than before. Flat timing has read hold inside a block a few picoseconds worse than the block alone, so the flat runs on the routed top must be read for it.

The top was then built on the routed slice's views (``make -o build/cxe_slice/abstract.done top-global-route``, eight and then ten threads). Its first placement, with the stitch of commit d8716e4, went through the tree stage and global route:

.. list-table::
   :header-rows: 1

   * - top figure
     - rebuild of commit 0bba32c (``runs/23_top_rebuild_global_route.rst``)
     - first placement of this design
   * - tree stage: setup, hold after repair
     - -87.9 ps; -57.9 ps after 10,181 buffers
     - -174.9 ps (TNS -7,664 ps, a scan link into the net-out merge's sink); -40.2 ps after 6,012 buffers
   * - mean engine insertion at SS and FF
     - 926.8 ps and 582.4 ps (``runs/21_top_route_notch_pins.rst``)
     - 859.7 ps and 546.3 ps
   * - global route
     - 0 overflow, 2,663,461 um
     - 0 overflow, 2,779,559 um, 154,415 nets

M2 carried 31.5% of its capacity, M3 28.8%, M4 37.7%, M5 13.4%, M6 35.6% and M7 1.8%. The top's scan shift check then failed on that placement, before any simulation: the slice now has six chains of 1,335 flops and one of 1,334 (its ``send_idle`` flop is gone), and the eight chains through each slice's short chain held 1,523 flops against the 1,524 they were balanced for. The stitch now sizes each segment for its own slice chain (commit e9fee14), and the top was stopped during the global-route stage's repair and built again from placement.

The second placement (commit e9fee14) gives the stitch's new lengths: 56 chains of 1,524 flops through the slices (188 or 189 top flops ahead of each slice chain), 16 own chains of 1,521 and one of 1,506, and one lockup latch, from ``pll_reset_delay[1]`` into the south-east branch's near row tap. ``scripts/scan_shift.sh top`` on this placement with the slice's routed netlist passes every chain (73 chains, 363 s). Its tree stage ended at setup -240.2 ps (TNS -7,504.9 ps, 41 endpoints at the end of the repair) and hold -41.2 ps after 8,281 hold buffers, with the mean engine insertion at 879.2 ps at SS and 557.7 ps at FF and the reference tree at 166.8 ps. Its global route has 0 overflow after 14 extra iterations, 2,779,309 um of wire on 154,268 nets (M2 31.6%, M3 28.8%, M4 37.7%, M5 13.4%, M6 35.5% and M7 1.8% of capacity). The repair that follows in the same stage worked through about 83,000 of its nets in 80 minutes and was stopped unfinished, so the global-route stage is to be run again.

An sta run of our own on that tree stage's database (placement parasitics, SS) named the worst setup paths:

- the scan link from slice 0's ``scan_out[6]`` to the chain's last flop, a flop of the net-out merge's sink: 665 ps inside the slice and 835 ps of buffered wire (-240.2 ps). The stitch takes the flop behind a slice chain next to the chain's port on the south edge, so from the north-west slices this link crosses the die in one cycle;
- host-in ports into the host hub's registers (``host_in_tuser`` to ``host_in_tready``, -132.4 ps): the hold repair put two HB4 delay cells (289 ps) on the input, and that register's clock arrives at 953 ps against the port registers' mean of 1,110 ps, from which the port budget counts;
- the host hub's clock-gate enable (-164.0 ps), the host-out skid (-130.6 ps) and the south-west branch's flit-in registers (about -100 ps).

The spread of the port registers' clock arrivals is what sign-off's port-skew item judges, and the HB cells that the tree stage now frees lengthened input paths that had little setup to spare. Neither was changed in this session.

Not run on the current design: the top's detailed route, routed ECO, fill, GDS and final report; the top's sign-off; flat timing, the clock report and the layout checks on a routed top; ``make handoff``; the top's gate-level runs and levels. ``make check-layout`` on the placements (``CHECK_STAGE=placed``) passes every item but the PLL wire item, which needs a routed database. The top's detailed route takes about three hours and was not started, because it could not end inside this session.

