Lingcod-CXE design review
=========================

The plan was reviewed before any design work by readers who had no part in it and had only the requirements and the plan. Each finding below was shown with a concrete failing case. Rows O are ordinary operation, L limits, errors and mode changes, and B budgets. Rows P were found afterwards by reading the plan against the interface, and each is settled in the design. The fixes are described in the specification, and the runs are those of its verification section.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - Distinct keys on all slices past table capacity make every received record a row. One row a cycle per branch gives the three-slice branches 1 row a cycle against 1.5 needed, and host-out takes three rows a beat against four produced.
     - high
     - Two-row lanes on the three-slice branches. The specification states host-out's bound of three rows a cycle when every record leaves as a row.
     - ``recv_aggregate``
   * - O2
     - A run end stops merging while the send table drains through the send slots, about 512 cycles for a full table and more when all slices drain at once. Runs of a few thousand records then fall well below 3.5 records a cycle.
     - high
     - Drain steps go through Q in the send slots, and the next run waits. The queue model gives 3.67 records a cycle without run ends, with a 16-entry record queue, and the 3.5 target only from about 37,000 records a run. The rate runs keep run ends out of their windows. Overlapping runs would need a second packer accumulator and are not planned.
     - ``short_runs``, ``workload``
   * - O3
     - With two-entry staging queues a beat whose four records go to one slice can never be taken, and the saturated host rate falls to about 3.4 records a cycle.
     - medium
     - Four-entry staging queues, so a beat is always taken whole once its queues have room.
     - ``workload``, ``slice_rate``
   * - O4
     - A flit holds about four records for one slice and keeps it busy eight cycles. A flit for a full slice blocks ``net_in`` for every slice, and one flit of buffering per slice gives about 2.6 records a cycle.
     - high
     - A two-flit queue per branch at the steering, flit slots and an eight-entry receive queue in each slice. The queue model gives 2.78, 3.00 and 3.14 records a cycle for two, three and four slots, so the 3.0 target needs at least three.
     - ``recv_aggregate``
   * - L1
     - ``ref_rst_n`` stops the PLL and so the engine clock before the engine can reset. Readies and valids keep their old values, and when the PLL restarts unlocked two edges accept beats that the reset then drops.
     - high
     - The engine reset synchronizer is cleared asynchronously by either reset and by loss of lock, the port readies and valids are gated low by it, and the engine clock gate opens only on the clock-good bit. Loss of lock is masked in ``bypass`` and ``test_mode``, where the PLL may never lock.
     - ``resets``, ``reset_min``, ``bypass``
   * - L2
     - A context remapped or a hash seed changed while records of the old setting are in flight adds one table's values into another's entries at sender and receiver.
     - high
     - ``SET_MAP``, ``SET_SEED`` and ``SET_RANK`` wait until earlier records are merged and send drains have finished. A map change is refused while a table holds entries of that context, and a seed change while any table holds entries. The host flushes a context on every rank before remapping it.
     - ``config_flush``, ``vectors`` (config)
   * - L3
     - A flush drain read of an index three cycles before a record's write to it returns the old sum and clears the entry, and the record then writes old sum plus value, so the old sum reaches the host twice. Eviction rows could not be told from flush rows.
     - high
     - Drain steps issue at Q with the record's index check. Rows carry their context and kind.
     - ``config_flush``
   * - L4
     - A send victim that cannot enter a full packer holds the common stages, receive merges stop, and two ranks that exchange traffic wait on each other's ``net_in``.
     - high
     - No stall after Q. A send operation issues only with a victim buffer entry reserved, a receive operation only with a row buffer entry, so receive progress never depends on ``net_out``.
     - ``config_flush`` (``net_out`` held low)
   * - L5
     - The reset synchronizers must clear asynchronously, but ASAP7's scan flops have no reset and the asynchronously cleared flop has no scan twin.
     - medium
     - Both stages of every reset synchronizer and of the clock-good synchronizer are ``DFFASRHQNx1`` and stay out of the chains.
     - ``resets``, ``reset_min``, floorplan and scan check
   * - B1
     - With one source point per bump on a 50 um grid, a slice at about 1.5 W/mm2 from SRAMs and clock pins alone gives about 2.5% drop in the top, over the whole 2% limit.
     - high
     - The sources are the M9 strap points under each bump pad. The limit is split into 1.6% for the top and 0.4% inside a slice, and the bump pitch is tightened if the top is over.
     - ``signoff`` IR check at both levels
   * - B2
     - With the whole network hub east of the notch corner, the 45 um of spine under the notch carries about 2,000 signals against about 42 tracks per um.
     - medium
     - The hub is split across the corner, with the ``net_in`` steering west of it and the ``net_out`` merge in the top column. About 1,240 signals remain, 28 per um.
     - top global route, congestion at the corner
   * - B3
     - The sign-off size bar is 1.5 times the limit, and the limit is twice the estimate, so three times the estimate passes. The top's planned registers alone come to about 11,000 of its 16,000 cells. Three adder lanes would need two passes and miss the scaled rate limits.
     - medium
     - The limits stay at twice the estimate, because synthesis settings alone move the count by half. The specification states the bar, our own count tracks the estimate, and the top's lane registers are kept to what distance needs. ``ADDER_LANES`` allows only 2 and 4, with an elaboration check.
     - cell counts at the first synthesis
   * - P1
     - The host cannot tell when every received record has been merged, so a flush or remap can come before the last records of a run and leave them out.
     - high
     - Every run ends in every slice with a last-of-run flit, empty if need be. The receiving slice reports each run end on host-out once it has merged the run, and the host waits for all the reports before a flush or remap.
     - ``short_runs``, ``vectors``
   * - P2
     - An entry drained in W and forwarded to a record in C as if it were live makes the record add into a sum that has already left, so the sum is counted twice.
     - high
     - Forwarding carries the entry's valid bit, and a record behind a drain step starts a new entry.
     - ``config_flush`` (spacings 2, 4 and 6)
   * - P3
     - The neighbours have no engine clock to time their side of the ports against.
     - high
     - ``eng_clk_west`` and ``eng_clk_notch`` are gated engine clock outputs, and the testbench clocks its side of the ports from them. The clock tree must balance them with the port registers, and our own timing script is to check their arrival after clock tree synthesis. Open until the tree is built.
     - flat timing script after clock tree synthesis
   * - P4
     - ``eng_rst_n`` asserting asynchronously changes the handshake outputs between edges while the neighbours keep running.
     - medium
     - The assertion of ``eng_rst_n`` passes the engine reset synchronizer on the engine clock before it reaches the engine and the port gating. Asynchronous clearing is kept for ``ref_rst_n`` and loss of lock, which also stop the clock.
     - ``resets``, ``reset_min``
   * - P5
     - When the PLL stops, the clock-good bit cannot cross on the stopped engine clock, so the gate stays open and the next PLL start reaches the engine unlocked.
     - high
     - The reference reset clears the clock-good synchronizer asynchronously (non-scan flops), and the PLL is reset two reference edges later.
     - ``resets``, ``reset_min``
