Runs
====

Every run that decided something, newest last. WNS and TNS are setup at SS (func mode, 1,111 ps, 35 ps uncertainty, 5% OCV, ideal clocks, placement parasitics). Hold, overflow of global routing and DRC need stages that have not been run yet. Area is the design area that the flow reports (cells and macros).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - first synthesis (runs/01_first_synthesis.rst)
     - a89d961
     - slice
     - synthesis, 57,082 cells
     -
     -
     -
     -
     -
     - 12,055 um2
   * - first synthesis
     - a89d961
     - top
     - synthesis, 190,178 cells
     -
     -
     -
     -
     -
     - 24,773 um2
   * - first slice placement (runs/03_slice_place_timing.rst)
     - a60379e
     - slice
     - detailed placement
     - -114.3
     - -34,780
     - not run
     - not run
     - not run
     - 12,554 um2
   * - slice after timing fixes
     - 56d3f7d
     - slice
     - detailed placement
     - +11.9
     - 0
     - not run
     - not run
     - not run
     - 11,994 um2
   * - first top placement (runs/02_top_placement.rst)
     - a60379e
     - top
     - stopped in global placement at overflow 0.77
     -
     -
     -
     -
     -
     -
   * - top placement
     - cebedb6 (RTL of cee933b)
     - top
     - detailed placement
     - -634
     - -1,298,935
     - not run
     - not run
     - not run
     - 214,473 um2
   * - slice with seven scan chains
     - cebedb6
     - slice
     - detailed placement
     - +31.6
     - 0
     - not run
     - not run
     - not run
     - 11,993 um2
   * - top with registered hops (runs/05_top_place_registered.rst)
     - c08c63b
     - top
     - detailed placement
     - -478
     - -1,713,300
     - not run
     - not run
     - not run
     - 218,595 um2
