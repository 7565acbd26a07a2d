Far host-out sink working from one-cycle copies
===============================================

Runs: the slice to placement and its placed views, then the top from synthesis through placement three times on those views (``TOP_SLICE_STAGE=abstract_place``, four threads): at f4618b6, at 12256f6 and at cc55a8e. Setup at SS in func mode, ideal clocks, placement parasitics, as ``make top-place-timing`` reports it. "Register to register" leaves out the scan links (``SI``), the scan ports and the engine clock outputs, as in "Top placement with the two-entry row sink". It was read from each placed database with our own STA query over every register-launched path, with the libraries, constraints and parasitics of ``make top-place-timing``. The project's bench, coverage and mutants at the top ran on each RTL (sign-off function checks at four threads).

The placement of f4618b6 on these views misses by less than the one of e8667af on the routed slice's views (-68.5 ps against -156.6 ps), but for the same reason. The far sink's pop loads ``lane_credit[4]`` and the head buffer's ``second_valid``, and the placer puts both beside their far loads (x = 549 and 452 um, with the packer at x = 136 um):

::

    -68.5  u_host_out.lane_credit[4]$_SDFF_PN0_/D
    -66.5  u_host_hub.stage1_rank[63]$_DFF_P_/D
    -65.0  u_host_out.g_sink[4].u_sink.second_valid$_SDFF_PP0_/D

Both fixes move the far side onto copies one cycle late, and both return the far lane's credit when a row enters the head buffer rather than on the pop. No register then takes the pop and drives the far lane. The credit leaves a cycle earlier than a pop could, so the far lane's loop is five cycles and the far sink keeps five credits, all in its backing queue. The queue side sees a pop a cycle late, so it sends a row only while its bound on the rows held is below three. Three entries are the row at the head, the row sent in the previous cycle and the row sent now.

The first trial (12256f6) kept a head register and added two landing slots, read through a pointer that took the pop. That pointer drives the 167-bit multiplexer from the slots into the head, and the placer put the pointer and the head's clock gate at x = 587 to 595 um, the slots at x = 620 um beside the backing queue and half of the head east of x = 450 um. The pop then ran about 460 um to the pointer and the gate, the head's valid bit got a long net, and 1,471 endpoints failed. The second trial (cc55a8e) drops the head register. The three head entries are written in turn by the queue side and read by the packer's own slot AND-OR with a one-hot head select. Only the head select, the entry count and a read count take the pop, and the queue side's copy of the read count is its one load. The head select and the entry count were placed at x = 128 and 134 um beside the packer. The entries went to x = 53 to 131 um and the backing queue to x = 344 um. The read count has no load beside the packer, and it drifted to x = 228 to 305 um at +65.6 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - f4618b6
     - 12256f6
     - cc55a8e
   * - worst register to register
     - -68.5 ps (``lane_credit[4]``)
     - -445.8 ps (sink 4 read pointer)
     - -180.2 ps (configuration decoder)
   * - worst far-sink or host-out path
     - -68.5 ps
     - -445.8 ps
     - +17.7 ps (host-out port data)
   * - negative register-to-register endpoints
     - 27
     - 1,471
     - 81
   * - design area
     - 218,819 um2
     - 218,966 um2
     - 218,951 um2
   * - host-in records per 1,000 cycles
     - 3,679
     - 3,676
     - 3,676
   * - receive aggregate
     - 2,668
     - 2,635
     - 2,635
   * - send, receive, same key
     - 499, 498, 250
     - 499, 498, 250
     - 499, 498, 250
   * - coverage, lines and branches
     - not run
     - 99.68%, 98.54%
     - 99.68%, 98.54%
   * - mutants caught
     - not run
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The bench figures of both trials are lower at the bench's seed than at f4618b6 (host-in by 3, receive aggregate by 33). Both move with the seed, so we built the project's bench outside the repository with the sign-off's command line and ran it at further seeds. Over seeds 1 to 20, the receive aggregate averaged 2,656 at f4618b6 and 2,654 at cc55a8e (standard deviation about 40 for each). Over seeds 1 to 8, host-in averaged 3,653 and 3,649 (standard deviations 25 and 37). Six credits for the far lane gave 2,669 at the bench's seed and 2,645 over the 20 seeds. A bench of the far sink alone, with the lane's registers modelled, moves a row a cycle with five credits and three entries, 0.80 with four credits and 0.67 with two entries. Its five assertions were each seen to fail on a copy broken for it: a consumer that pops without a head, a credit returned on arrival, room for a fourth entry, an entry count that misses pops, and a copy of the read count that counts a pop in advance.

``(* keep *)`` does not stop the merge of equal registers in this Yosys (0.69 with ``read_slang``). On the register's declaration it marks only the wire. On the ``always_ff`` block it marks the flop, and ``opt_merge`` still merges the flop with an equal one, which keeps the attribute. The trials have no equal registers: the copy of the read count is a cycle behind it, and ``lane_credit[4]`` takes the queue side's send.

With the far sink's paths positive, the worst paths are elsewhere. The configuration decoder's context-table enables are at -180.2 ps. Their path runs from ``settle_count`` (x = 250 um) through a chain of eight AND gates placed back and forth down to x = 43 um, with slews to 218 ps. These enables were at -33 ps at f4618b6. Next come the host hub's stage-1 counts at -30.0 ps. The scan ports are still the worst overall at placement (``scan_out[16]`` at -302.9 ps against half a period).

Stage times at four threads: slice placement 370 s, the slice's placed views 47 s, top synthesis through placement 1,082 to 1,324 s, the placed timing report 33 s, sign-off function checks 1,341 and 1,440 s. Not run: the top from the routed slice's views, any stage after placement, gate-level simulation, and the flat timing and layout checks. The comments of the three RTL files were shortened after cc55a8e with no change to the logic.
