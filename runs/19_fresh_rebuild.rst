Both levels rebuilt from an empty build folder
==============================================

Runs: commit 0b226e5 on a new machine with an empty ``build/``. The slice ran ``make slice-cts``, ``make build/cxe_slice/abstract_cts.done`` and ``make slice-abstract`` (eight threads to the tree, seven from global route on), and then ``signoff run signoff/cxe_slice.toml --record`` in full (run ``cxe_slice``, six jobs). The top ran ``make top-synth`` beside the slice and, once the slice's tree-stage views existed, ``make top-global-route TOP_SLICE_STAGE=abstract_cts`` (eight threads) and ``make top-route TOP_SLICE_STAGE=abstract_cts`` (seven threads). The top was thus built on the slice's tree-stage views, not its routed ones, so that its tree and global route could run while the slice was routed.

Stage times
-----------

Wall-clock minutes from the flow's logs. The two levels shared the machine's 15 cores from the slice's global route on, with a few single-thread timing sessions beside them.

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - top
   * - synthesis
     - 2.4
     - 4.2
   * - floorplan
     - 1.0
     - 5.8
   * - placement
     - 5.7
     - 24.3
   * - clock tree and its repair
     - 3.7
     - 32.8
   * - global route and its repair
     - 16.9
     - 62.8 (pin access 20.1, routing 15.0)
   * - detailed route
     - 144.0
     - see below

Slice
-----

Detailed route ended with no violation after eight optimization passes: 20,583 after the first pass, then 3,572, 2,615, 149, 72, 27, 1, 1 and 0. Wire length is 412,319 um (M2 82,852, M3 176,357, M4 76,566, M5 69,542, M6 6,999) with 586,502 vias, against 412,320 um in the route of commit 12b0842 on the old machine. The route took 144 minutes here against 62 there; this machine ran the top beside it.

The first full sign-off run on the rebuilt slice passed 26 checks with the same figures as run ``cxe_slice`` of commit af7907c: setup +5.1 ps at SS and hold +16.2 ps at FF over 39,594 endpoints, 7,663.4 um2 of cells, 34.133 mW, 412,320 um of wire. ``runs/signoff.csv`` came out unchanged. gatesim, with the PLL model of commit 28bfe2c, passed 20 of its 21 items; the one it failed was the pending row for gatesim, which had nothing left to list. The row was removed (commit 5c1f033) and the full run repeated on that commit: **SIGNOFF PASS cxe_slice**, 27 checks passed, none failed, with the same figures. The checks not applicable were frozen, antenna, rebuilt, levels, goals, faults and record (the figures were written, not compared). Its summary lines, as the command printed them:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 313 s
    PASS  crossings    2 of 2 items passed, 515 s
    PASS  parasitics   3 of 3 items passed, 588 s
    PASS  electrical   13 of 13 items passed, 588 s
    PASS  slack        36 of 36 items passed, 590 s
    PASS  corners      11 of 11 items passed, 590 s
    PASS  bench        13 of 13 items passed, 1715 s
    PASS  power        3 of 3 items passed, 1875 s
    PASS  exceptions   3 of 3 items passed, 1908 s
    PASS  constrained  19 of 19 items passed, 1909 s
    PASS  clocks       10 of 10 items passed, 1909 s
    PASS  sdc          20 of 20 items passed, 1910 s
    PASS  rtl          6 of 6 items passed, 1987 s
    PASS  coverage     3 of 3 items passed, 2073 s
    PASS  routing      6 of 6 items passed, 2163 s
    PASS  macros       15 of 15 items passed, 2203 s
    PASS  ir           2 of 2 items passed, 2248 s
    PASS  gatesim      20 of 20 items passed, 2316 s
    PASS  drc          3 of 3 items passed, 2578 s
    PASS  mutants      2 of 2 items passed, 2695 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cxe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

Tree stage on the slice's tree-stage views (``4_1_cts.log``): mean insertion 926.8 ps at SS and 582.4 ps at FF in the flow's report, against 870.0 and 552.9 ps on the slice's routed views of the last build (commit 3aad113). The repair after the tree ended at -31.4 ps setup and -98.5 ps hold after 4,614 hold buffers (RSZ-0064: not every hold check repaired), against -71.1 ps after 4,337 buffers on the routed views.

The hold misses were read in OpenSTA on the tree-stage database (``4_cts.odb`` and its SDC, placement parasitics, propagated clocks), once with the FF views alone and once with SS and FF loaded as two corners. Both sessions agree, and both read more than the flow's repair reported: -124.8 ps worst hold at FF.

- ``g_slice[6].u_slice/flit_out_data[228]`` into ``u_branch_south_east.g_flit_tap[1].u_tap.u_local_fifo.g_entry[0].value[228]``, -122.2 ps: the slice's clock pin at 378.2 ps and its clock-to-output of 314.8 ps (the view holds the slice's own tree) against the FIFO entry's clock at 830.1 ps, with 22.9 ps of reconvergence credit.
- ``u_local_fifo.g_entry[1].value[56]`` to ``g_entry[0].value[56]`` of the south-west row near tap, a scan path, -116.0 ps: the launch clock at 662.0 ps early, the capture clock at 858.4 ps late, 48.0 ps of reconvergence credit. The two entries have clock gates of their own, and their clock paths part above the gates.

Clock arrivals at every top register (late, with the 5% derate; 34,229 clock pins): mean 1,157.7 ps at SS (first percentile 1,121.1, 99th 1,211.5) and 777.3 ps at FF (720.3 and 860.6). The FF arrival is 0.64 to 0.71 of the SS arrival, so registers levelled at SS part by up to about 50 ps at FF. With about 800 ps of clock path at FF and the 5% early and late derates, two registers whose clock paths part early differ by up to about 80 ps before any skew. The hold misses therefore come from the length of the top's clock paths, which is the insertion miss in ``signoff/pending``, more than from the repair.

Global route (``5_1_grt.log``): 1,861 pin buffers as before, 0 overflow after 11 extra iterations, 2,639,041 um, 149,571 nets. Layer use after routing: M2 28.9%, M3 24.5%, M4 34.9%, M5 10.4%, M6 35.3%, M7 1.1%. After the setup repair, -32.3 ps on two endpoints, both the host hub's stage-1 clock-gate enable (TNS -35.6 ps), against -52.4 ps in the last build.

Detailed route (seven threads): it was started once beside the slice's route and stopped in its pin access, since the two routes together would have needed more than the machine's 47 GB (the slice's peaked at 21.5 GB, the top's last full route at about 27 GB). Started again at 18:27 beside the slice's final stage and sign-off runs, its first pass ended after 135 minutes (24.8 GB peak) with 85,316 violations, against 83,304 in the last build at ten threads. Most are on M2, while global route holds back the same 0.25 of every layer (the platform's setting):

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1149      0    709      0    337      0     62      0
    EOL                  0      0   4238      0   1009      0    757      0    105      0     43      0     13
    Metal Spacing      735      0   2004      0   4679      0   2225      0    772      0    355      0    267
    Recheck             54      0   9111      0   6523      0   2371      0    789      0    325      0     23
    Rect Only            0      0      0      0      0      0    203      0     92      0    688      0      0
    Short                0      1   8086    370   2406     40   2195    111    323    112   1046    219     14
    eolKeepOut           0      0  22774      0   3249      0   3831      0    659      0    177      0     45

(rows with fewer than 20 violations left out: corner spacing, LEF58 enclosure, NS metal). The route went on into its second pass; its result is not part of this record. The table points the next top route at less M2 demand in global route (a larger M2 and M3 adjustment in the global-route hook, judged at global route), ahead of more passes.
