Top clock tree with a slice trunk
=================================

Runs: three trials on a copy of the top's placement of e199152 (tree scripts run by hand, arrivals read at SS with propagated clocks and placement parasitics), then the flow's tree stage on the placement of e8667af with ``top_slice_trunk.tcl`` and the root cells held in place. The slices' internal clock latency is 323 to 396 ps at SS (mean 360 ps) and 202 to 251 ps at FF in their routed views.

What went wrong before
----------------------

The stock tree (runs/08_top_clock_tree.rst) had two faults, both seen again in the first trial with the slices off the net:

- The tree builder moved the test multiplexer and the clock-good gate toward their loads (to x = 411 and 378 um, 90 and 180 um from the PLL), so a single ``AO22x2`` drove each long wire. The PLL output reached the gate after 412 ps.
- With the slices on the net, the builder put the top's clock gates on one macro tree with the slices and balanced the gates against the slices' own tree.

Fix
---

The multiplexers and the gate now stay beside the PLL (``FIRM``) and the bypass multiplexer is LVT, which brought the gate to 191 ps. The slices' clock pins come off the net before the tree, and a trunk from the gate output feeds them afterwards: a riser to the spine's middle line (y = 235.84 um), a repeated line east and west, and one tap for each column of slice pins. Each tap is padded to the latest, then the earlier side (here the top's registers) is padded at its root until the means line up, taking the slices' flops as pin arrival plus 360 ps.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - stock, slices off
     - trunk BUFx12 / 75 um
     - trunk BUFx16f / 100 um
     - flow run
   * - PLL output to gate output
     - 435 ps
     - 191 ps
     - 191 ps
     - 191 ps
   * - slice pins before pads
     - not built
     - 475 to 654 ps
     - 422 to 582 ps
     - 418 to 578 ps
   * - slice pins after pads
     - not built
     - 778 to 795 ps
     - 565 to 580 ps
     - 561 to 576 ps
   * - slice flops (pins + 360)
     - not built
     - 1,146 ps
     - 932 ps
     - 929 ps
   * - top registers, mean, before root pads
     - 897 ps
     - 737 ps
     - 738 ps
     - 712 ps
   * - top registers, mean, after root pads
     - no pads
     - 1,142 ps
     - 930 ps
     - 928 ps

The first trunk overshot because each pad gave 24 ps against the 20 ps assumed, and its repeaters took 40 to 47 ps for 70 um. With ``BUFx16f`` every 100 um and a pad count rounded down, the taps balanced to 15 ps in one round. The flow's tree stage reports a mean insertion of 858.3 ps at SS and 540.0 ps at FF.

Timing after the tree
---------------------

The flow's repair after the tree now stops after 300 passes (``TOP_REPAIR_ITERATIONS``) and leaves out the scan ports and the engine clock outputs. It ended at a setup WNS of -66.6 ps and a TNS of -162.7 ps (from -282.7 ps on 1,477 endpoints before repair), and a hold WNS of -144.8 ps after 13,263 hold buffers. Read again at SS with placement parasitics, 1,452 register inputs miss hold, 675 of them by more than 50 ps.

The hold misses show the fault that is left: the top's own registers spread from about 710 to 1,070 ps. The worst hold path runs from a south-east flit tap entry clocked at 713 ps to a ``net_out`` sink entry clocked at 1,069 ps, and most of the misses are such scan links and short paths between gated branches. The tree builder's register tree under the 146 clock gates is not balanced across the die; the trunk balances only the slices against the mean.

Open
----

- Skew (at most 100 ps) and insertion (at most 600 ps) are missed. Insertion is set by the far column of slices: 578 ps at its pins before pads plus the slices' 360 ps. The estimate of runs/08 (about 750 ps from this PLL position) assumed a faster trunk than the 0.5 ps/um that M5 repeaters gave here.
- The next tree needs the gated branches balanced among themselves (or the top's registers on a trunk of taps like the slices) and a faster trunk (upper metal with a non-default rule, or the gate moved to the spine's middle).
- Flat skew and insertion by our own script were not read on this database; the script reads placed or routed databases only.
