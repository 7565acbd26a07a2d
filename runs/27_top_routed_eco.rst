The routed ECO's failed routing, and the routed top without it
===============================================================

The top of ``runs/26_top_new_layout_route.rst`` (placement of commit e9fee14, global-route stage and detailed route of commit 007617b, on the routed slice's views of commit d8716e4) was detail-routed with no violation, but its routed ECO (``flow/scripts/top_eco.tcl``) had counted millions of violations in its router's first pass, for a cause not found. This record finds that cause, runs the ECO again without it, and then takes the routed top without the ECO through fill, GDS, the final report and sign-off.

Cause of the violations
-----------------------

Probes of our own, each a short OpenROAD session outside the build, on copies of the routed databases:

.. list-table::
   :header-rows: 1

   * - probe
     - what it ran
     - result
   * - re-route, unchanged
     - ``5_2_route.odb`` as routed, ``detailed_route`` at eight threads (every net keeps its wires and guides)
     - 386 violations 10% into the first pass (6.5 minutes), 640 at 20%; stopped there
   * - wires after extraction
     - ``5_2_route.odb``; every 50th net's wire (3,141 nets) compared before and after ``extract_parasitics``
     - all 3,141 wires rewritten: the router's paths and vias, in the order it wrote them, become one ordered path from the driver (net ``_000049_``: 23 wire entries before, 5 after)
   * - re-route after extraction
     - as the first, with ``extract_parasitics`` before ``detailed_route``
     - 1,833,946 violations 10% into the first pass (8 minutes, 28.5 GB); stopped there

So the routed ECO's own extraction, in the session that then ran the detailed router, was the cause: the router reads the rewritten wires as its starting routes, and counts them as violating. The commit that adds this record moves the extraction into a session of its own (``flow/scripts/top_eco_rc.tcl``), which writes only the parasitics that the ECO reads, and writes the ECO's database before the extraction that gives the figures after routing. The flow's own final report already writes its database before it extracts.

The ECO run again
-----------------

``make -o build/cxe_slice/abstract.done top-eco NUM_CORES=14``, from the same ``5_3_fillcell.odb``. The repairs gave the figures of ``runs/26_top_new_layout_route.rst`` again, to the picosecond (setup -65.3 ps on 13 endpoints, hold -61.0 ps on 31, 117 slew violations; 2,851 cells added, 4,038 routed nets without wires), and the router took only the changed nets (54,115 vertical track-assignment wires). Its first pass counted 9,921 violations at 10% (4.1 minutes), 15,587 at 20%, 17,586 at 30%, 25,701 at 40% and 27,414 at 50% (15.1 minutes, 33 GB), and then stopped with an error::

    [ERROR DRT-1231] Pin u_host_out.u_output.skid_data\[293\]$_DFF_P_/SE does not have access point

The flop, its master and its site are unchanged by the ECO, its scan-enable net ``net55479`` kept its wires, and the ECO added no cell within 2 um of it (the only neighbours that changed are fillers, which the ECO removes before routing; probe on the ECO's database, written by a copy of the stage). The nets that keep their wires had their guides cleared, so that the router would take only the changed nets; a net without guides but with wires is then taken from its wires alone, and where a pin's access points lie outside the router's window that the wire reaches, the router stops. That is our reading of the message and of where it stopped, not a proof.

The same commit splits the ECO into two stages, so that routing can be tried again from the repaired database: ``eco_edit`` (extraction, repairs, legalisation, incremental global route; writes ``5_4_eco.odb``) and ``eco`` (``flow/scripts/top_eco_route.tcl``: guides, detailed route, fill, figures; writes ``5_route.odb``). Until the ECO's route completes on the top, the Makefile's default is ``TOP_ECO=0``, which keeps the router's result as ``5_route.odb``.

The routed top without the ECO
------------------------------

``make -o build/cxe_slice/abstract.done top-final NUM_CORES=14`` with ``TOP_ECO=0``: fill, final report and GDS in 16 minutes. The picture is the final GDS, M4 to M6 (``make runs/lingcod_cxe_final.png``).

.. image:: lingcod_cxe_final.png
