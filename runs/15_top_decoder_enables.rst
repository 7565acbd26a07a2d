Configuration decoder writes from registered strobes
====================================================

Runs: the slice's placed views of "Far host-out sink working from one-cycle copies", then the top from synthesis through placement on those views (``TOP_SLICE_STAGE=abstract_place``, four threads) at 89521ab and at 0a55d55. Timing is the register-to-register query of that record, with the same libraries, constraints and placement parasitics, at SS in func mode with ideal clocks. The project's bench, coverage and mutants at the top ran at four threads on 0a55d55, and again with a first version of the added bench lines.

The placement of 89521ab repeats the one of cc55a8e (-180.2 ps, 81 negative endpoints). Of those endpoints, 68 are decoder settings (32 context-table, 4 context-enable and 32 hash-seed flops) and 13 are in the host hub (12 in its stage 1 and one in a staging queue). The worst three paths start at ``settle_count[2]``:

::

    -180.2  u_config_decoder.context_table[9]$_SDFFE_PN0P_/D
    -178.1  u_config_decoder.context_table[12]$_SDFFE_PN0P_/D
    -177.8  u_config_decoder.context_table[13]$_SDFFE_PN0P_/D

Synthesis folded the settle compare, the eight ``drain_pending`` bits and the host hub's ``hub_idle`` into one chain of AND gates ahead of the write enables. The compare and ``drain_pending`` sit at x = 249 um. The chain then runs through gates at x = 171, 247 and 155 um, which also take the staging-queue terms of ``hub_idle``, on to x = 122 to 128 um and to the context-table flops at x = 43 um. Four nets of the chain carry 12 to 17 fF, with slews up to 218 ps.

We keep the decision in the cycle in which the decoder sees the engine merged, reading the same busy bits as before. It is now stored in one-cycle strobes (one for the rank, one for each context's map entry, one for the seed) and a commit bit. The settings are written from the strobes on the next edge, and the state leaves ``WAIT_DRAIN`` on that same edge. Each setting register therefore takes its enable straight from a flop. ``settled`` is now a register computed with the count and holds the same value. A status beat of ``SET_RANK``, ``SET_MAP`` or ``SET_SEED`` used to be valid in the cycle after the edge on which ``merged`` was seen. It is now valid one cycle later. ``FLUSH``, ``READ_STATUS`` and unknown opcodes keep their timing. The interface gives no cycle for a status beat, and host-in is still stalled until the beat has been sent. For that reason the interface and the specification are unchanged, and no expectation of the bench had to change.

Four assertions hold the new registers. ``settled`` must equal the old compare, the commit bit is set only in ``WAIT_DRAIN``, a strobe is set only with the commit bit, and at most one strobe is set. We ran a decoder bench outside the repository with the old and new decoders side by side on the same random inputs for 4,000 commands. Every status field except the live busy bits and ``dropped_records`` matched. All 2,067 writes (312 of them refused) came exactly one cycle later, and every other command came in the same cycle. Each assertion was seen to fail on a copy broken for it: a settle compare one short, the commit bit set on ``READ_STATUS``, a rank strobe set on ``READ_STATUS``, and a seed strobe raised with a map strobe.

The mutants drawn for 0a55d55 include a new decoder site, bit 0 of ``recv_busy_any`` stuck at 0, and it survived. The bench checked the receive busy bits only for context 1. The mutated OR is early in the chain over the slices, so it hides context 0 only in the first slices. Our first added lines spread 16 records of context 0 over every slice, and the mutant survived them too (second sign-off run below). The committed lines of ``config_flush`` load eight receive entries of context 0 into slice 0 alone. The status must then show only receive bit 0 busy, and a remap of context 0 must be refused until the context is flushed. We rebuilt the sign-off's mutant bench from its mutated netlist with these lines. ``config_flush`` then fails on mutant 20 (a remap accepted, then ``receive 0000, expected 0001``) and passes with no mutant selected. The RTL bench built with the sign-off's command line passes ``config_flush`` with them at seeds 1 to 3.

.. list-table::
   :header-rows: 1

   * - figure
     - 89521ab
     - 0a55d55
     - 0a55d55, first bench lines
   * - worst register to register
     - -180.2 ps (``context_table[9]``)
     - -48.4 ps (host hub ``stage1_records``)
     - as 0a55d55
   * - worst configuration decoder path
     - -180.2 ps
     - -38.9 ps (``map_write[2]``)
     - as 0a55d55
   * - negative register-to-register endpoints
     - 81
     - 12
     - as 0a55d55
   * - design area
     - 218,951 um2
     - 218,980 um2
     - as 0a55d55
   * - host-in records per 1,000 cycles
     - 3,676
     - 3,676
     - 3,676
   * - receive aggregate
     - 2,635
     - 2,619
     - 2,619
   * - send, receive, same key
     - 499, 498, 250
     - 499, 498, 250
     - 499, 498, 250
   * - coverage, lines and branches
     - 99.68%, 98.54%
     - 99.69%, 98.57%
     - 99.69%, 98.57%
   * - mutants caught
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The figures under 89521ab are from the sign-off run of cc55a8e, whose logic is the same. The receive aggregate at the bench's seed is 16 lower than at 89521ab. We ran the sign-off's bench builds of both at seeds 1 to 20. The receive aggregate averaged 2,654 before and 2,649 after (standard deviation 42 for each, range 2,565 to 2,723 before). Host-in averaged 3,653 and 3,662 (standard deviations 36 and 32).

The decoder's map strobes now start at a staging queue's count and pass the ``hub_idle`` tree (-38.9 ps). The worst paths at 0a55d55 are the host hub's stage 1:

::

    -48.4  u_host_hub.stage1_records$_SDFFE_PN0P_/D
    -44.1  u_host_hub.stage1_valid$_SDFFE_PN0P_/D
    -38.9  u_config_decoder.map_write[2]$_SDFF_PP0_/D
    -31.7  u_host_hub.stage1_needed[6]$_DFF_P_/D
    -29.2  u_host_hub.stage1_rank[23]$_DFF_P_/D
    -28.6  u_host_hub.stage1_needed[7]$_DFF_P_/D
    -27.0  u_config_decoder.map_write[3]$_SDFF_PP0_/D
    -23.3  u_host_hub.stage1_run_end$_SDFFE_PN0P_/D
    -14.7  u_host_hub.stage1_rank[22]$_DFF_P_/D
    -13.9  u_host_hub.u_stage1_gate.u_icg/ENA

The next endpoints are positive, from +2.3 ps (``stage1_needed[8]``). Host-out port data follow at +8.0 ps.

Stage times at four threads: top synthesis through placement 1,087 s and 1,093 s, the register-to-register query 39 s, sign-off function checks 1,430 s. The recomputed slice keys made the slice's synthesis, floorplan and global placement run again. Their databases matched the copied ones byte for byte, and the slice's placement and views were not redone. Not run: the full sign-off function checks on the committed bench lines, a second RTL attempt, the top from the routed slice's views, any stage after placement, gate-level simulation, and the flat timing and layout checks.
