Top global route: buffers at the slice pin rows and a taller spine
==================================================================

Runs: global routes outside the flow with no extra iterations (the platform's layer adjustment of 0.25, four threads, congestion report written), on two placed databases: the merged RTL's placement on the 90 um spine (commit 0a55d55) and the side branch's placement on a 130 um spine (commit f4618b6 with the spine raised). Then the flow's own global route on the rebuilt top, described below.

The first global route's overflow lay at the slices' pin rows (``runs/17_top_global_route.rst``). The nets that reach the same pin of several slices have all their slice pins on one line, the row's spine edge. Their Steiner trees run along that line, inside the gcells that the slices block, and the router cannot move a tree's trunk off the line of its own pins. The top has 893 such nets: the three branches' ``flit_in_data`` buses (256 bits to three, three and two slices), the settings, the flush command, reset and the test controls.

Each such slice pin now gets a buffer of its own, placed in front of the pin. The buffers of one net stand at the same distance from the edge, and the nets are set back in steps of 1.5 um from 1.5 um on, so the trunks of neighbouring nets spread over the spine's height (``top_grt_pre.tcl``). That is 1,976 BUFx2 cells in all.

.. list-table:: Overflow with no extra iterations
   :header-rows: 1

   * - spine (west, under the notch)
     - pin buffers
     - M2
     - M4
     - M6
     - total
     - inside the slices
   * - 90 and 45 um
     - none
     - 118,129
     - 107,471
     - 22,021
     - 258,009
     - 83%
   * - 90 and 45 um
     - 10 steps
     - 57,616
     - 30,087
     - 7,486
     - 96,678
     - 22%
   * - 90 and 45 um
     - 20 steps
     - 51,815
     - 26,267
     - 6,661
     - 86,053
     - 17%
   * - 130 and 65 um
     - none (runs/17)
     - 107,708
     - 97,028
     - 23,211
     - 237,641
     - 86%
   * - 130 and 65 um
     - 10 steps
     - 10,990
     - 7,571
     - 2,303
     - 20,995
     - 8%
   * - 130 and 65 um
     - 20 steps
     - 7,558
     - 6,267
     - 2,135
     - 16,068
     - 4%

The share inside the slices is that of the congestion report's overflow. With the buffers the 90 um spine is short of horizontal tracks at its west end, where about 44 nets per um cross (runs/17) against about 42 usable tracks, so the spine is raised to 130 um west of the notch and 65 um under it. The die becomes 796.80 x 511.92 um (313,845 um2 less the notch, was 289,348 um2). What remains on the taller spine lies within 10 um of the spine edge at slices 2 and 5, where the south-west and north-west ``flit_in_data`` trunks leave the steering.

The flow's run
--------------

The top was then rebuilt from synthesis on the merged RTL with the 130 um spine and the pin buffers in the global route hook (eight threads, on the routed slice's views of commit 0d60794). The hook placed 1,861 buffers on 900 shared nets (a few nets reach fewer slices after the tree stage's repair). The global route cleared its overflow in 10 extra iterations, in 8 minutes:

::

    Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
    M2      3134780    899099   28.68%     0 /  0 /  0
    M4      3119549   1090489   34.96%     0 /  0 /  0
    M6      1923328    678069   35.25%     0 /  0 /  0
    Total  17229147   3987771   23.15%     0 /  0 /  0
    Total wirelength: 2610932 um

After the tree stage of the same run, setup was at -21.3 ps (the enable of the host hub's stage-1 clock gate; -69.1 ps on the 90 um spine, runs/16) and hold at -71.1 ps after 4,337 hold buffers, again on input port registers. The mean insertion delay of ``clk_eng`` was 870.0 ps at SS and 552.9 ps at FF.

After global route the repair fixed setup to -52.4 ps on two endpoints, both clock-gate enables (``u_host_hub.u_stage1_gate``), and added 490 buffers on 305 nets for slew. A first pass of the stage also repaired hold and found 9,201 endpoints at -79.3 ps; it fixed about one a second and was stopped, and the stage now repairs setup only (commit 380d884).

Detailed route (ten threads) was still running when this record was written:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 0
     - 83,304
     - 45 min
   * - 1
     - 19,132
     - 60 min

Not run yet: the rest of the detailed route, fill, GDS, the top's sign-off, flat timing and the clock report.
