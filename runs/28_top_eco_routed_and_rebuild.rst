The routed ECO routed with kept wires, and the next layout to global route
========================================================================

The routed top of ``runs/27_top_routed_eco.rst`` (placement of commit e9fee14, global-route stage and detailed route of commit 007617b, no routed ECO) misses setup by 277.0 ps at SS and hold by 99.3 ps at FF. This record runs its routed ECO's routing to its end, and then takes the top's next layout, with the constraint and tree-stage fixes that sign-off's clock and constraint checks asked for, as far as global route.

The ECO's routing to its end
----------------------------

``make -o build/cxe_slice/abstract.done top-eco TOP_ECO=1 NUM_CORES=11`` (commit 042d4dc), from the repaired database of the edit stage (``5_4_eco.odb``, unchanged since ``runs/27_top_routed_eco.rst``), with ``net55479`` released before the first attempt. Every other net kept its wires and guides.

The first attempt passed the pin that had stopped the earlier runs. Its first pass ended at 35,849 violations (against 55,368 in the released retry of the earlier session), its second at 3,087, and 1 h 45 min in, during its third pass, it stopped on another scan pin of a flop that the ECO had not touched::

    [ERROR DRT-1231] Pin u_host_out.g_sink\[1\].g_near.u_sink.second\[21\]$_DFF_P_/SI does not have access point

The stage released that net (``_028393_``, three pins) and started the router again, from the same database. The second attempt ran to its 64th pass in 1 h 46 min at 11 threads (28.6 GB at most):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 64
   * - violations at its end
     - 38,355
     - 5,592
     - 4,811
     - 2,579
     - 2,508
     - 2,507

From the fifth pass on, each pass took about a second and changed nothing. The 2,507 left were 1,738 metal spacing markers (758 on M1, 867 on M2, 93 on M3), 362 end-of-line keep-outs, 262 shorts (164 on M2), 75 cut spacing markers and 70 end-of-line markers. 1,223 of them name a clock net, mostly the first net below a gated entry clock (``clknet_0_..._entry_clk``), and 1,120 name VDD or VSS. At the marker of ``clknet_0_u_host_hub.g_queue[2].u_queue.g_entry[1].entry_clk`` (217.42, 281.58 um, M1 and M2, against VDD), the clock buffer it reaches and its neighbours are those of the routed top, unmoved, and the net kept its wires and guides through the edit stage (probe of our own on both databases). The top's own route, which starts with no wires, ended with none.

The stage's figures (``reports/.../5_4_eco.rpt``; SS and FF, the project's constraints):

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - hold WNS
     - setup / hold endpoints
     - slew / capacitance misses
   * - routed top, before
     - -277.0 ps
     - -99.3 ps
     - 1,075 / 1,793
     - 693 / 3
   * - after the repairs, on the routed wires
     - -65.3 ps
     - -61.0 ps
     - 13 / 31
     - 117 / 1
   * - after routing, extracted
     - -929.2 ps
     - -38.2 ps
     - 837 / 30
     - 776 / 104

So with kept wires the ECO's routing does not serve: the router's first pass reworks every net in each window anyway, two kept nets stopped it, and what it finished with leaves violations that it no longer works on, and worse setup and slew. Its database is not used. ``TOP_ECO=0`` stays the default, the build's ``5_route.odb`` is the router's result again (``make top-eco`` with ``TOP_ECO=0``), and the final stage of ``runs/27_top_routed_eco.rst`` stands.

For the next layout the ECO's routing takes the wires off every signal and clock net and routes them all from their guides (``TOP_ECO_RELEASE=all``), as the route stage does; the release on DRT-1231 stays as a fallback. This has not been run yet.

The next layout
---------------

Five changes, all in the top's constraints and flow:

- The engine clock outputs' minimum output delay counts from the port registers' mean clock arrival (``{*}$outside``), as sign-off reads port budgets; the maximum stays against the ideal edge for the 600 ps target (``lingcod_cxe:sdc``).
- The tree stage pads each engine clock output's driver until the output leaves with the registers' mean arrival at SS, as the specification's clocking asks (``flow/scripts/top_cts_post.tcl``).
- The tree stage moves every leaf buffer whose registers lie more than 30 um from it to their centroid, halving the group with a copy of the buffer where it is spread wider, twice at most, and the levelling's pad chains start at their registers' centroid (``flow/scripts/top_clock_level.tcl``). Sign-off's clock slew miss (168.1 ps at TT against 60 ps) was on 74 pins of such leaves.
- The flow's false paths on the scan ports are setup only, so that hold repair pads each chain's first flop behind ``scan_in`` (sign-off read -103.6 ps at SS on ``scan_in[25]``).
- The repair before global route cuts every wire at 100 um. The routed top's worst setup path ran through two single-driver nets spanning 166 and 188 um (``place32809`` and ``place31898``), which loaded their drivers with 69.3 and 51.9 fF extracted and whose stages took 411 and 256 ps.

A probe on the tree database of commit e9fee14 (our own, outside the build) tried the clock changes first: the outputs' pads took eng_clk_west from 946.0 to 1,016.9 ps and eng_clk_notch from 925.1 to 1,017.0 ps against a mean of 1,027.3 ps (with the platform's clock wire estimate, not the tree stage's M5 one), and the leaf moves left one of 1,347 leaf nets beyond 30 um (44.9 um, two registers), from 79.

The layout of commit 8bb508d, built in a build folder of its own from synthesis (``make -o build/cxe_slice/abstract.done top-global-route NUM_CORES=4``): placement about 15 minutes, tree stage 22 minutes, global-route stage 76 minutes.

.. list-table::
   :header-rows: 1

   * - tree stage
     - commit 007617b
     - next layout
   * - leaf buffers moved / copies
     - none
     - 17 / 10
   * - top registers after levelling (SS, placement parasitics)
     - 882.3 to 989.8 ps, mean 920.3
     - 882.3 to 979.6 ps, mean 920.2
   * - eng_clk_west / eng_clk_notch against the mean (879.1 ps)
     - not measured at this stage (759.8 and 717.9 ps on the routed top, mean 849.6)
     - 779.3 and 731.2 ps before 4 and 6 pads, 873.7 and 871.3 ps after
   * - setup / hold after repair
     - -240.2 / -41.2 ps (8,281 hold buffers)
     - -223.1 / -47.5 ps (8,313 hold buffers)

.. list-table::
   :header-rows: 1

   * - global-route stage
     - commit 007617b
     - next layout
   * - repair before global route
     - 5,613 buffers in 1,680 nets (this layout's first run, without the wire cap)
     - 3,254 long wires; 8,335 buffers in 3,679 nets
   * - global route
     - no overflow, 2,790,553 um
     - no overflow, 2,811,039 um
   * - setup after the stage's repair (its own figure)
     - -74.6 ps, 95 endpoints
     - -184.8 ps, 355 endpoints
   * - setup, SS, parasitics from the stored guides (probe)
     - -417.2 ps, TNS -57,684.5 ps
     - -185.1 ps, TNS -8,455.2 ps
   * - setup, SS, placement parasitics (probe)
     - -189.0 ps, TNS -2,087.1 ps
     - -173.1 ps, TNS -2,025.5 ps

The stage's own setup figure for commit 007617b (-74.6 ps) did not hold: read again from the stored guides it is -417.2 ps, near what sign-off found on the routed wires (-277.0 ps, TNS -55,860 ps). On the same reading the next layout has a seventh of that TNS. Its worst path is now the configuration broadcast to the far slices: ``east_hash_seed[5]`` to ``g_slice[7].u_slice/hash_seed[5]``, -185.1 ps, through two repeaters of the wire cap whose stages take 232 and 350 ps. The south-west near row tap's ``down_data[17]``, the routed top's worst, reads -10.5 ps.

The wire cut did not hold everywhere: at the end of the stage 127 nets had a load more than 100 um from their driver (2,470 at commit 007617b, pin to pin; probe of our own), among them the worst path's 246 um net from ``wire52408`` to ``wire51774``, and the stage's setup repair had removed 203 buffers. Commit eb27f1a runs that repair with ``-skip_buffer_removal``, and the stage was run again (``make -o build/cxe_slice/abstract.done top-global-route NUM_CORES=10``, 51 minutes):

.. list-table::
   :header-rows: 1

   * - global-route stage
     - commit 8bb508d
     - commit eb27f1a
   * - buffers removed / inserted by the setup repair
     - 203 / 141
     - 0 / 147
   * - nets with a load more than 100 um / 150 um from their driver
     - 127 / 48
     - 14 / 0
   * - setup after the stage's repair (its own figure)
     - -184.8 ps, 355 endpoints
     - -125.8 ps, 314 endpoints
   * - setup, SS, parasitics from the stored guides (probe)
     - -185.1 ps, TNS -8,455.2 ps
     - -128.9 ps, TNS -8,590.2 ps

The worst path is still the broadcast to slice 7 (``hash_seed[5]`` and ``flush_valid``, -128.9 and -122.4 ps). The next layout's database at the end of the global-route stage is that of commit eb27f1a.

The constraints of the next layout were read by ``signoff run --early`` on its netlist with the placed slice's views (run ci_top_early_s11, as CI runs it): sdc 30 of 30, constrained 16 of 16 and exceptions 3 of 3 pass. The early run has ideal clocks, so it cannot judge the engine clock outputs' delays against the mean arrival; only a whole run on the routed layout does.

Not run
-------

The next layout's detailed route (about three hours at fourteen threads), its routed ECO, final stage and sign-off did not fit in this session, so none of its figures after routing exist yet. Whether the scan ports' hold is now repaired at the tree stage was not read. The routed top of ``runs/27_top_routed_eco.rst`` was not signed off again; nothing of it changed.
