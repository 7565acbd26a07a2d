First synthesis and cell counts
===============================

We synthesized both levels at 1,111 ps at the slow corner (ORFS, ``CORNER=WC``, RVT and LVT, no stock adder map, ``DFFHQx4`` excluded so every flop has a scan twin) from commit a89d961.

.. list-table::
   :header-rows: 1

   * - level
     - cells (flow, with ABC buffers)
     - flops
     - cell area
     - estimate
     - sign-off bar (1.5 x ``cells``)
   * - ``cxe_slice``
     - 57,082
     - 9,229
     - 7,050 um2 (plus 5,115 um2 of SRAM)
     - 23,000
     - 69,000
   * - ``lingcod_cxe`` (top logic only)
     - 190,178
     - 31,929
     - 24,773 um2
     - 16,000
     - 48,000

The slice is 2.5 times the plan's estimate and under its bar. Most of the excess is storage that the review's throughput fixes require: the 16-entry record queue (1,840 bits), two flit slots (1,024), the 8-entry receive queue (952), the packer's 480-bit body and the victim and row buffers. The unpacker alone maps to about 10,000 cells, because it sizes every body byte as a possible descriptor so that its record loop closes in one cycle.

The top was six times its estimate. Its first RTL held a queue at every tap (four half-flits and four rows per slice) on top of the slices' own buffers, and its queue entries were held by multiplexers. Clock gates on each queue entry and two flit and three row credits per tap brought it to 24,660 flops and 77,361 cells in a plain Yosys mapping (commit 777f821), still above the bar; see the top area record.

ADDER_LANES
-----------

``ADDER_LANES`` can only move the adders. A plain Yosys mapping of the slice (``synth -flatten``, ``dfflibmap``, ``abc`` with the SS libraries, buffers not counted) at commit 777f821 gave:

.. list-table::
   :header-rows: 1

   * - ``ADDER_LANES``
     - cells
     - registers
     - merge rate per table
   * - 4
     - 43,215
     - 9,276
     - one record per two cycles
   * - 2
     - 41,177
     - 9,308
     - one record per four cycles

Two lanes save 2,038 cells (4.7%) and leave the slice 1.8 times the estimate, while they halve every merge rate and take the host rate from about 3,650 to about 1,800 records per 1,000 cycles, below the 3,500 design target. No setting of the parameter brings the slice near 23,000, so we keep the planned four lanes and track the estimate as a miss with its cause.
