Top detailed route read pass by pass: the notch's pins off their tracks
======================================================================

Runs: commit 34888c7 on a new machine with an empty ``build/`` (its flow files are those of commit cd6292a, which writes the router's violation report after every pass). The slice ran ``make build/cxe_slice/abstract_cts.done`` (eight threads) and then ``make build/cxe_slice/abstract.done`` (seven threads: route, final stage and its routed views). The top ran ``make top-synth`` beside it, then ``make top-global-route TOP_SLICE_STAGE=abstract_cts`` (eight threads) and ``make top-route TOP_SLICE_STAGE=abstract_cts`` (twelve threads), so the top was built, as in the last two records, on the slice's tree-stage views. The maps were read with ``scripts/drc_map.py`` (20 um tiles, cell utilization from ``scripts/picture_boxes.tcl`` on the top's ``4_cts.odb``).

Rebuild
-------

Every figure came out as in the runs of commits 0b226e5 and e467eae, though thread counts differed: the slice's route is clean after eight passes (20,583, 3,572, 2,615, 149, 72, 27, 1, 1, 0) with 412,319 um of wire; the top's tree stage ends at -31.4 ps setup and -98.5 ps hold after 4,614 hold buffers; its global route has 0 overflow after 14 extra iterations and 2,666,597 um, and setup -86.6 ps on nine endpoints (TNS -221.0 ps) after its repair. This machine is faster: wall-clock minutes from the flow's logs, both levels side by side:

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - top
   * - synthesis
     - 1.3
     - 2.2
   * - floorplan
     - 0.6
     - 2.7
   * - placement
     - 3.1
     - 11.1
   * - clock tree and its repair
     - 1.2
     - 17.4
   * - global route and its repair
     - 7.8
     - 38.3 (82.4 in ``runs/20_top_route_layers.rst``)
   * - detailed route
     - 63.4
     - see below

Detailed route
--------------

Twelve threads; pin access 6.2 minutes. Pass numbers are the router's.

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
     - peak memory
     - on the notch's west pin strip
     - in the host hub (x 140 to 280 um, y 200 to 300 um)
   * - 0
     - 74,468
     - 37.9
     - 26.3 GB
     - no report
     - no report
   * - 1
     - 16,177
     - 45.3
     - 28.2 GB
     - 2,122
     - 6,811
   * - 2
     - 13,085
     - 32.2
     - 28.2 GB
     - 2,090
     - 6,002
   * - 3
     - 2,316
     - 19.8
     - 28.2 GB
     - see pass 5
     - see pass 5
   * - 4
     - 1,697
     - 4.9
     - 28.2 GB
     - see pass 5
     - see pass 5
   * - 5
     - 1,598
     - 1.8
     - 28.2 GB
     - 1,597
     - 1
   * - 6 to 16
     - 1,511 down to 1,408
     - 1.8 to 2.1 each
     - 28.2 GB
     - 1,407 after pass 16
     - 1
   * - 17
     - 2,715
     - 2.1
     - 28.2 GB
     - 2,676
     - 1

The first two passes match the route of ``runs/20_top_route_layers.rst`` violation for violation; that route took 71.7 and 99.2 minutes for them at fourteen threads on the old machine.

Where the violations sit
------------------------

After pass 2 half of the 13,085 violations sit in 18 of the die's 1,040 tiles of 20 um and nine tenths in 73. There are two groups (``runs/21_top_route_violations.png``, the report after pass 2 in 10 um tiles, a deeper red for more violations, slices in blue, the notch and the PLL halo in grey):

- The host hub, x 140 to 280 um and y 200 to 300 um, where the free area is 45 to 55% full: M2 end-of-line keep-out, M2 end-of-line spacing and M4 keep-out, the pin-access kinds. Per 20 um tile, violations rise with the cell utilization of the free area: 2.9 a tile below 40%, 108 at 40 to 50%, 148 at 50 to 60% and 137 at 60 to 70% (the one tile above 70% is the notch corner). The router cleared this group in passes 3 to 5: one violation was left there.
- The notch's west edge, x 428.8 to 429.4 um, y 256 to 300 um: M6 Rect Only (865 after pass 1, 890 after pass 2), M6 metal spacing, V6 cut shorts, M7 spacing and keep-out, and M4 Rect Only. This is the strip of ``net_in_*`` pins on M4 and M6 that ``top_pins.tcl`` puts on the notch edge, with 123 more violations on the ``net_out_*`` pins along the notch's south edge (M5). The router did not clear it: after pass 5, 1,597 of the 1,598 violations sit there, and after pass 16, 1,407 of 1,408; pass 17, where the router's rip-up changes, put the count up to 2,715.

Cause: ``place_pin`` keeps the location it is given, and the buses started at the notch corner plus 1 um, off the routing tracks. The M6 pin ``net_in_data[0]`` spanned y 289.712 to 289.744 um, while the M6 tracks lie at 0.016 + n x 0.064 um, so the track nearest to it runs 16 nm higher; the M4 pins sat 4 nm off their tracks and the M5 pins 22 nm. On M4 to M7 a wire must run on a track and no shape may bend, so every wire that joins such a pin makes a bent shape with it or crowds the next pin.

Fix (commit f0c54db, and the comment of the commit after it): each bus starts on a track of its layer (read from the block's track grid), and its pitch must be a whole number of tracks (0.144 um on M4 and M5, three tracks; 0.128 um on M6, two), or the script stops. On the placed top of that commit ``net_in_data[0]`` spans y 289.728 to 289.760 um, centred on its track. The pins moved, so the top is rebuilt from placement; the results of that build are below.

Rebuilt from placement with the pins on their tracks
----------------------------------------------------

Commit 38bd8e0 (the pin script of commit f0c54db) in a build folder of its own, four threads, from the same floorplan. Placement and the tree differ a little with the pins: the tree stage ends at -30.9 ps setup and -77.7 ps hold, after 8,121 hold buffers (9,417 endpoints with hold misses at the start, against 7,962 and 4,614 buffers before). The hold repair's buffer count follows its starting TNS (-151,029 ps against -131,919 ps), not the pins: it is the hold item that stands open.

Stage times at four threads, beside the first route: placement 12.1 minutes, tree 16.6, global route 44.0. Mean insertion 901.5 ps at SS and 571.6 ps at FF (926.8 and 582.4 before). Global route: 0 overflow after 13 extra iterations, 2,700,481 um (+1.3%), M2 demand 641,536 tracks (30.9%), M3 955,478 (27.9%). After the stage's repair, setup is -49.6 ps on two endpoints (TNS -51.0 ps), the host hub's stage-1 clock-gate enable again, against -86.6 ps on nine.

This build's detailed route started from its global route at fourteen threads (``make top-route TOP_SLICE_STAGE=abstract_cts NUM_CORES=14``, commit 38bd8e0). Pin access took 5.6 minutes and pass 0 30.9 minutes (27.3 GB peak). Pass 0 left 70,903 violations against 74,468 with the pins off their tracks, and the router's table after it holds no Rect Only violation on any layer, against 224 on M4, 88 on M5 and 586 on M6 before; M6 shorts fell from 1,053 to 754, M6 metal spacing from 389 to 213 and V6 cut spacing from 66 to 29. Pass 1 left 13,924 violations in 42.2 minutes (28.7 GB peak), against 16,177: 239 of them on the notch's west pin strip, against 2,122 (M4 keep-out 44, M3 metal spacing 27, and no M6 Rect Only), 128 on its south strip (M5 metal spacing and V4 cut spacing at the pins, as before), and 6,443 in the host hub, which the first route cleared in passes 3 to 5. The route was in pass 2 when this record was written; its end, fill, GDS and sign-off are not part of it.

A clock-gate split, tried and not kept
--------------------------------------

For the host hub's stage-1 clock-gate enable (``top_setup`` in ``signoff/pending``) the gate was split, in a trial build from an uncommitted change to the tree stage's hook, into four copies, one for each column of its 520 registers (at most 60 um wide), each on the original's clock, enable and test-enable nets. The split gates were then padded at their clock inputs by the levelling as any gate is. Read on that build:

- At global route the setup miss fell from -86.6 ps on nine endpoints (TNS -221.0 ps) to -44.1 ps on five (TNS -108.6 ps); the worst endpoint is still a copy's enable.
- With placement parasitics the copy's clock arrives 53 ps later than the single gate's did (872 against 819 ps at SS). The branch below it still holds ten leaf pads of the levelling, because the gate pass pads a gate only by its registers' mean lag, rounded down.
- The hold repair inserted 8,378 buffers against 4,614 (starting TNS -151,390 against -131,919 ps), for a worst hold of -96.1 ps.

Half the miss was recovered, the rest waits on where the levelling puts its pads, and the change was not committed.

What was not run
----------------

The first route (pins off their tracks) was stopped in pass 18, 2 hours 54 minutes in: only the notch strip was left, and its count had stopped falling. It wrote no routed database. Fill, GDS, the top's sign-off, flat timing, the clock report and the layout checks on a routed top have not run.
