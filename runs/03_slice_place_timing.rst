Slice placed timing
===================

The first placed slice (commit a60379e, 131 x 186 um, SS, 1,111 ps, 35 ps uncertainty, 5% OCV, ideal clock, placement parasitics) had WNS -114.3 ps and TNS -34,780 ps. We grouped the failing endpoints by start and end register bank:

.. list-table::
   :header-rows: 1

   * - start -> end
     - endpoints
   * - ``u_record_queue.read_pointer`` -> ``u_record_queue.entries``
     - 784
   * - ``rst_n`` port -> table valid bits, packer body, counters
     - about 750
   * - ``hash_seed`` port -> unpacker queue entries
     - 64
   * - ``u_record_queue.read_pointer`` -> ``u_merge.r_op``
     - 30

The reset and the static inputs went into logic straight from the port with a 667 ps input budget, although every slice input should be registered inside the slice. The record queue's binary read pointer fanned out to 1,840 storage bits through six buffers (about 650 ps) before the read multiplexer.

Fixes (commit 56d3f7d): ``rst_n``, ``slice_id``, ``local_rank`` and ``hash_seed`` are registered once at the boundary; the record queue is a head register refilled through a one-hot select from 15 storage entries, each with its own clock gate, with the bypass and the latency unchanged; the victim buffer and the receive queue read through one-hot selects; the BF16 zero flag no longer waits for the rounding carry; the FP32 adder's stages A1 and A3 take their shift decisions from registers.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - design area
   * - before (a60379e)
     - -114.3
     - -34,780
     - 12,554 um2
   * - reset, inputs and record queue
     - -13.1
     - -86
     -
   * - plus victim buffer, rounding zero flag, adder A1
     - -3.7
     - -21.8
     - 12,058 um2
   * - plus adder A3
     - -23.8
     - -122
     -
   * - plus receive queue read select (56d3f7d)
     - +11.9
     - 0
     - 11,994 um2

The third run got worse by placement noise on the receive queue's read path, which the fourth fixed at the cause. The worst path is now inside the adder's last stage. The bench passed after every change. Hold, the fast corner and timing after the clock tree were not checked.
