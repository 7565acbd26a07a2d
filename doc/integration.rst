Lingcod-CXE integration notes
=============================

Lingcod-CXE (``lingcod_cxe``) is handed to chip integration as one hard block with its PLL inside. It sits at one 400 Gb/s NIC port, between the DMA bridge on its west edge and the transport engine, which abuts its notch. These notes give what the chip needs to place, supply, clock and time it. Formats and port behaviour are in the interface note (Lingcod-CXE interface), and sizes and budgets are derived in the specification (Lingcod-CXE specification, Floorplan and Budgets).

Views
-----

``make handoff`` builds every view from a clean checkout and collects them in ``build/handoff/``. The SRAM abstracts are the ASAP7 platform's own and are not copied.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - ``lingcod_cxe.gds``, the top with the eight slices merged in. The PLL is a placed abstract, and its layout comes from the analog team.
   * - LEF
     - ``lingcod_cxe.lef``, the L-shaped outline, pins, supply pins and obstructions. The outline is an OVERLAP polygon of the rectangle less the notch, and every obstruction is cut back to it. The ASAP7 technology LEF has its OVERLAP layer commented out, so the chip's technology LEF must define one (``TYPE OVERLAP``), or a reader drops the outline with a warning and the block keeps its rectangle.
   * - Liberty
     - ``lingcod_cxe_ss.lib`` and ``lingcod_cxe_ff.lib``, written by write_timing_model from the routed top in ``func``, one corner each. They are not models against the engine clock outputs, and no arc starts or ends at a data port, because the engine clock starts at the PLL output inside the block and the writer times ports only against a clock that enters at a port. The views give the port capacitances, the insertion delay of ``ref_clk`` and the setup of ``ref_rst_n`` to it. The data ports are timed by their budgets (Port budgets).
   * - netlist
     - ``lingcod_cxe.v``, with ``cxe_slice`` as a module and the SRAMs and ``cxe_pll`` as cells
   * - SPEF
     - ``lingcod_cxe.spef`` and ``cxe_slice.spef``, extracted at each level
   * - SDC
     - ``lingcod_cxe_func.sdc``, ``lingcod_cxe_bypass.sdc`` and ``lingcod_cxe_shift.sdc``, our constraints read on the routed top in each mode and written out again by write_sdc. Every port budget then names its reference register by pin, and the files need neither ``SIGNOFF_MODE`` nor the sign-off command's Tcl.
   * - PLL views
     - ``cxe_pll.lef``, ``cxe_pll_ss.lib``, ``cxe_pll_tt.lib``, ``cxe_pll_ff.lib`` and the Verilog model ``cxe_pll.v``, written by us from the analog team's figures

Outline
-------

The block is a 796.80 x 511.92 um rectangle with its north-east corner removed. The notch is 367.45 x 255.96 um, and its inner corner is at (429.35, 255.96) from the block's south-west corner. Our own flow works on the whole rectangle, with no rows in the notch and every layer blocked there up to M9. The hand-off LEF gives the L-shaped outline with an OVERLAP layer instead, so the transport engine can be placed in the notch. The block uses every metal layer: M1 to M7 for signals and M8 and M9 for supply, so no chip wire crosses it.

Pins
----

Every data port is registered next to its pin on the engine clock.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - neighbour
   * - west, at mid-height (y 190.89 to 280.89)
     - ``host_in_*``, ``host_out_*``, ``eng_clk_west``
     - DMA bridge
   * - notch west edge, from the corner up
     - ``net_in_*``
     - transport engine
   * - notch south edge, from the corner east
     - ``net_out_*``, ``eng_clk_notch``
     - transport engine
   * - south, about x 296 to 610, either side of the PLL
     - ``ref_clk``, ``test_clk``, ``ref_rst_n``, ``eng_rst_n``, ``pll_bypass``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - chip pins and test controller

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - clock
   * - ``ref_clk``
     - in
     - 100 MHz reference from a chip pin. The PLL multiplies it by nine.
   * - ``test_clk``
     - in
     - 100 MHz scan clock, used when ``test_mode`` is 1
   * - ``eng_clk_west``
     - out
     - gated engine clock for the DMA bridge
   * - ``eng_clk_notch``
     - out
     - gated engine clock for the transport engine

The two outputs are the engine clock after its clock gate, balanced so that their arrival at the pins equals the mean clock arrival at the port registers. Outside ``test_mode`` they stop while the PLL is not locked and while ``ref_rst_n`` is low, and they keep running through ``eng_rst_n``. In ``bypass`` they carry ``ref_clk``. In ``test_mode`` the outputs carry ``test_clk`` at all times, ``ref_rst_n`` low included.

The neighbours own the clock crossings. Each neighbour clocks its side of our ports from the output given to it and crosses to its own clocks inside its block. Nothing on our ports crosses a clock inside Lingcod-CXE.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - minimum length
     - effect
   * - ``ref_rst_n``
     - 2 reference cycles
     - resets the PLL controller and the PLL, stops the engine clock outputs outside ``test_mode`` and resets the engine
   * - ``eng_rst_n``
     - 2 engine cycles, counted once the engine clock runs
     - resets the engine only, and the PLL and the clock outputs keep running

Both are active low and asynchronous at the pins. At power-up both are held low, and ``ref_rst_n`` is released first. The engine clock outputs start once the PLL has locked and 31 further reference cycles have passed, and the engine leaves reset two engine edges after both resets are high and its clock runs. ``eng_rst_n`` may be released before or after that.

``ref_rst_n`` clears the engine at once, so the handshake outputs fall without waiting for an edge. The engine clock gate closes in the next low phase of the engine clock, before the PLL is stopped two reference edges later, so the engine clock outputs end on a whole pulse and then stop. The chip must assert ``ref_rst_n`` together with the neighbours' resets. ``eng_rst_n`` acts on engine edges only and may be used while the neighbours run. No port accepts a transfer while the logic behind it is in reset.

``pll_bypass`` and ``test_mode`` are static and change only while ``ref_rst_n`` is low.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - use
     - bumps
   * - ``VDD``
     - all logic and SRAMs, 0.63 V at the slow corner
     - 50 um grid
   * - ``VSS``
     - ground, common to the logic and the PLL
     - 50 um grid, offset 25 um from ``VDD``
   * - ``VDDPLL``
     - PLL only, 4 mW
     - two dedicated bumps above the PLL

The block's M8/M9 mesh lands on the bumps. We sign off IR drop with the sources at the M9 strap points under each bump pad. The 2% limit is split into 1.6% for the top (``VDD`` and ``VDDPLL``) and 0.4% inside each slice, so the chip's package and bump network sit outside our figures.

PLL keep-outs
-------------

``cxe_pll`` (30 x 40 um) sits in the block's top column at the south edge, next to the ``ref_clk`` pin. It has an 8 um halo with no cells, and no signal wire crosses it below M8 except its own connections. These keep-outs are inside the block, and the chip adds none.

Port budgets
------------

Budgets are input and output delays outside the block, against the mean clock arrival at the port registers, which is also the arrival at the engine clock outputs.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (max)
     - output delay (max)
     - hold
   * - ``host_in_*``, ``host_out_*``
     - 555 ps
     - 555 ps
     - 0 ps
   * - ``net_in_*``, ``net_out_*``
     - 445 ps
     - 445 ps
     - 0 ps

The engine clock period is 1.111 ns with 35 ps setup and 8 ps hold uncertainty. Timing is at SS, 0.63 V, 100 C for setup and also at FF for hold. The host figure covers the wire to the DMA bridge across the NIC. The network figure is shorter because the transport engine abuts the notch.
