Top placement with registered hops
==================================

The first top placement (commit cebedb6, RTL of cee933b) had WNS -634 ps. Its failing endpoints, grouped by start and end register bank:

.. list-table::
   :header-rows: 1

   * - start -> end
     - worst (ps)
     - endpoints
   * - host-out sink entries -> sink counters, row tap credits
     - -634
     - about 20
   * - host-out sink entries -> host-out port and skid data, decoder
     - -492
     - about 1,020
   * - host hub stage 1 -> staging queue entries, counts, ``dropped_records``
     - -338
     - about 3,700
   * - decoder rank and seed -> slices 6 and 7
     - -214
     - 64
   * - net_in steering credits -> slice flit inputs
     - -132
     - 104

The pops of the host-out sinks decided the tap credits combinationally, and the taps' sends pulled the sinks apart along the spine (host-out register at x = 122 um, the south-east tap at x = 626 um), so the path crossed the spine twice in one cycle. Commit c08c63b registers both ends of every long hop: host-out sinks and taps send and return credits from registers, the staging queues drive their record ports from a register, slices 6 and 7 get a lane register on their record ports and on rank and seed, each branch gets a flit-in register, and the sink depths follow the longer credit loops.

.. list-table::
   :header-rows: 1

   * - figure
     - cebedb6
     - c08c63b
   * - top cells after synthesis (with buffers)
     - 88,967
     - 113,954
   * - design area, utilization
     - 214,473 um2, 57%
     - 218,595 um2, 58%
   * - WNS at SS, data
     - -634 ps
     - -478 ps
   * - TNS at SS
     - -1,298,935 ps
     - -1,713,300 ps

The long hops are gone from the top of the list. The worst path now is logic: ``u_host_hub.stage1_mask`` through the staging queues' write selection (which slot of the beat goes to which entry, a prefix count over the four slots, then 32-load buffers) into ``record_data`` of queue 5, 15 cells and -478 ps; then the host-out port and skid data registers at about -470 ps. The next change is to compute the write positions in the hash stage beside the hash, which keeps the latency, and to split the host-out output selection. The clock outputs (-5,627 ps) and the scan input paths (-653 ps) wait for the clock tree and for the scan ports' own budget. The TNS rose because the new registers add endpoints near the hub.
