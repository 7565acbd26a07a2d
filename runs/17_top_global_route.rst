Top global route: the spine is short of horizontal tracks
========================================================

Runs: the flow's global route of the top at commit f45a3d1 (eight threads, stopped in its sixteenth extra iteration after 48 minutes), and global routes of the same tree-stage database outside the flow with the congestion report written (four threads): one with the platform's layer adjustment of 0.25 and no extra iterations, and one with 0.2 on M2 and M3 and 0.1 on M4 to M7 and ten extra iterations.

The first global route of the top got past pin access, which the PLL view had stopped before (runs/12_top_slice_trunk.rst), and then spent its extra iterations on overflow that did not clear. Without extra iterations the overflow is:

::

    Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
    M2      2464661    1023650   41.53%    66 /  1 / 135906
    M3      3256525     925481   28.42%     1 /  7 /   7996
    M4      2469591    1155209   46.78%    64 /  1 / 102281
    M5      2383220     222267    9.33%     1 /  9 /   3355
    M6      1527227     678360   44.42%    26 /  0 /  25048
    M7      1527466       8495    0.56%     0 /  1 /      5

Nearly all of it is horizontal, on M2, M4 and M6, while M5 and M7 are almost unused. The top crosses the slices only on M7, which is vertical, so every east-west route has to stay in the spine. 78% of the reported overflow lies inside the slice outlines within 12 um of their spine edges: the guides of the broadcast buses (``flit_in_data`` from one slice's pin to the next) run along the pin rows and, with the gcells at the edge full, the router pushes them into the blocked slice area. With lower layer adjustments and ten extra iterations the overflow did not clear either.

Counted from the guides, the nets that cross a vertical cut through the spine are:

.. list-table::
   :header-rows: 1

   * - cut at x
     - spine height
     - nets crossing
     - per um
   * - 100 um
     - 90 um
     - 3,079
     - 34
   * - 200 um
     - 90 um
     - 3,994
     - 44
   * - 350 um
     - 90 um
     - 2,246
     - 25
   * - 470 um (under the notch)
     - 45 um
     - 2,013
     - 45
   * - 600 um
     - 45 um
     - 1,295
     - 29
   * - 720 um
     - 45 um
     - 519
     - 12

The specification's estimate was about 2,400 signals at the west end and 1,230 under the notch's inner corner, 27 per um against about 42 usable tracks per um. The measured crossings at x = 200 um and under the corner are above the usable tracks, and the guides include the detours that the overflow forced, so the true demand lies somewhat lower.

A taller spine
--------------

A trial on a side branch raised the west spine from 90 to 130 um and the spine under the notch from 45 to 65 um (die 796.80 x 511.92 um), and took the top through placement, the tree stage and global route on the slice's clock-tree views (eight threads). The overflow without extra iterations fell only from 274,591 to 237,641:

::

    Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
    M2      3137756     947720   30.20%    45 /  1 / 107708
    M4      3127812    1105546   35.35%    59 /  1 /  97028
    M6      1927460     606278   31.45%    21 /  0 /  23211
    Total  17258645    3825253   22.16%   129 / 20 / 237641

The middle of the taller spine is clear. All of the remaining overflow lies at the slice pin rows: 62,000 of it at y = 180 to 200 um (the south row's spine edge at 190.89 um) and 29,000 at y = 310 to 330 um (the north row's edge at 320.76 um), and 86% of it inside the slice outlines. The spine's height is therefore not what limits the route; the pin rows are. Each slice has 874 pins on its 131.76 um spine edge, and the branches' broadcast buses join the same pin of neighbouring slices, so their straight routes run along the row of pins. The trial's tree stage ended at a setup WNS of -2.4 ps and a hold WNS of -85.1 ps after 837 hold buffers (the repair stopped with RSZ-0064), with the top registers levelled to 834 to 921 ps before the slices were lined up. The trial was not taken.

Not run: detailed route, and any global route with more than ten extra iterations to the end. The next step is at the pin rows: point-to-point nets from each tap to its slice instead of buses shared along the row, a wider keep-out strip along the pin edges, or pins spread over more of the slice's edge, each judged at global route.
