Top placement
=============

The first top placement stopped in the global placement without pins
(``3_1_place_gp_skip_io``). The overflow fell normally to 0.21 at iteration
420, and then the wirelength rose by 368% in ten iterations and by a factor
of 50 over the next few hundred, while the overflow stayed between 0.73 and
0.77 until the run was stopped at iteration 1,680. That is a divergence of
the placer, not a lack of room: the wirelength of about 570 um a net means
that the cells were thrown over the slices and the notch, where they cannot
stay.

We measured the free area on the floorplan. Rows cover 78,392 um2, of which
36,790 um2 lie in the west spine, 15,891 um2 in the spine under the notch,
16,069 um2 in the top column and about 9,600 um2 in the 6 um channels
between slices and the 1.5 um strips along the die edge. The top logic is
14,415 um2 after synthesis (16,078 um2 with scan flops and pin padding), so
the spine and column alone are filled to 23% and the density of 0.55 is not
the limit.

The same divergence came back at an overflow of 0.21 after each of these
changes, run on their own without pins:

.. list-table::
   :header-rows: 1

   * - floorplan and settings
     - global placement without pins
   * - as first built, 190,178 cells
     - diverged at 0.21, not detected
   * - rows only in spine and column, 101,620 cells
     - diverged at 0.21, not detected
   * - the same on 512 x 512 bins
     - diverged at 0.12, detected, snapshot at 0.166
   * - 88,967 cells, ABC buffers removed, 1024 x 1024 bins
     - diverged at 0.20, detected, snapshot at 0.200
   * - 88,967 cells on 512 x 512 bins (the flow)
     - diverged, detected, snapshot at 0.163

The flow now keeps rows only in the spine and the top column (the channels
and edge strips carry no top logic, because every top cell connects at the
spine edges), puts the reference, reset and scan pins on the column's south
edge beside the PLL halo instead of under slices 5 and 6, places on 512 x 512
bins so that a divergence is caught, and leaves routability mode off. The
timing-driven placement with the pins placed then converged to an overflow
of 0.097 in 322 iterations without a divergence, and legalization and
detailed placement followed.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - cells after synthesis
     - 190,178
     - 88,967
   * - global placement
     - stopped at overflow 0.77
     - 0.097
   * - top cells after repair and detailed placement
     - none
     - 96,212 and 7,074 taps, 16,122 um2, 23% of the spine and column rows
   * - WNS at SS, func, ideal clocks
     - none
     - -634 ps on data (u_host_out sink of slice 4), -3,576 ps on the clock outputs
   * - TNS at SS, func
     - none
     - -1,298,935 ps

The cause of the divergence without pins is not found. It depends neither on
the channel rows, the ABC buffers nor the bin size, and it does not occur
once the pins are placed. The slow paths cross the spine twice in one cycle
(about 800 ps of wire), so their logic has to be registered nearer to the
slice taps or to the host pins. The clock outputs are timed on an unbuffered
clock net and wait for the clock tree. Congestion was not judged, because
the run stops before global routing.
