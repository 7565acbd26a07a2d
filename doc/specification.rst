Lingcod-CXE specification
=========================

Lingcod-CXE is the compressed all-to-all exchange engine of one 400 Gb/s NIC port, built in ASAP7 for 900 MHz. The host streams gradient update records in. We merge records that share a key, compress them into self-contained 512-bit flits for the transport engine, and merge what arrives from the network into reduced rows that go back to the host. The design is one top level (``lingcod_cxe``) holding eight instances of one hardened slice (``cxe_slice``, instances ``g_slice[0].u_slice`` to ``g_slice[7].u_slice``), 40 SRAMs and one PLL (``cxe_pll``).

Formats, commands and what is seen at the ports are given in the interface note (Lingcod-CXE interface) and are not repeated here.

Data flow
---------

A host-in beat carries four 128-bit records. The top hashes each record's key and context to a slice (hash bits ``[2:0]``) and a table index (bits ``[10:3]``). Each slice merges its records into a send table, and evicted or drained entries are packed into flits for ``net_out``. Flits from ``net_in`` are steered to the slice named in their header, unpacked, and merged into that slice's receive table. Receive entries leave as rows on host-out when they are evicted or flushed.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - place
     - function
   * - host hub
     - top, west end of the spine
     - host-in register, configuration split, hash, eight staging queues of ``STAGING_QUEUE_DEPTH`` (4) records, record ports, host-out packing of rows and status beats
   * - configuration decoder
     - top, by the host hub
     - local rank, context map, hash seed, flush, status, ``dropped_records``
   * - branches
     - top, along the spine
     - north-west (slices 0 to 2), south-west (3 to 5) and south-east (6, 7) lanes: 256-bit flit-out, 256-bit flit-in and a row lane of two rows a cycle (one on the south-east branch)
   * - ``net_in`` steering
     - top, in the spine west of the notch corner
     - ``net_in`` register and a two-flit queue per branch
   * - ``net_out`` merge
     - top column, north end
     - joins half-flits of the three flit-out lanes into whole flits, never interleaving two flits
   * - clocks and resets
     - top column, south edge
     - ``cxe_pll``, clock multiplexers, lock counter, clock-good gate, reset synchronizers
   * - slice
     - eight instances
     - record queue, merge pipeline, send and receive tables, packer, flit buffer, unpacker, row buffer

Record ports run point to point from the host hub to each slice. Lane registers on the branches are placed by distance, with at most one cycle of wire between two registers, and every slice port is registered inside the slice and at its tap.

A run is the sequence of records up to a beat with ``host_in_tlast`` = 1, all for one destination rank. After the last beat of a run the host hub writes a run-end marker to every staging queue, so every slice ends every run. A run with no present record has no destination and sends nothing.

Slice
-----

Merge pipeline
~~~~~~~~~~~~~~

Both tables share one pipeline. Even cycles issue a send-table operation and odd cycles a receive-table operation. An operation is a record, a send drain step or a flush drain step.

.. list-table:: Merge stages
   :header-rows: 1

   * - stage
     - work
   * - Q
     - issue in the table's slot, index hazard check, reservation at the output
   * - R
     - tag and data SRAM read issued
   * - C
     - SRAM data back, forward select, compare of {context, key} with the selected tag, hit, eviction or new entry
   * - A1 to A3
     - four BF16-into-FP32 adders (round to nearest even), ``ADDER_LANES`` lanes
   * - W
     - tag and data SRAM write issued, valid bit updated

W is five cycles after R, so a table's reads and writes fall in opposite cycles. With distinct indices a table takes one operation every two cycles. ``ADDER_LANES`` is 4 as planned and may only be 2 or 4 (an elaboration check refuses 3, which needs two passes and gives the rate of 2). At two lanes a record takes two passes through the adders and the merge rate halves.

Same-key forwarding
~~~~~~~~~~~~~~~~~~~

At Q a record's index is compared with the same-table operations issued two and four cycles earlier.

- An operation four cycles earlier is in W when the new one is in C. Its tag, sums and valid bit are forwarded in place of the SRAM read.
- An operation two cycles earlier would have its sum two cycles too late. Q holds the new record for one slot, after which the first case applies.
- A stream of one key therefore merges once every four cycles.

The forwarded valid bit matters after a drain. A drain step clears its entry, and a record of the same index that follows it must start a new entry, whatever their spacing. The forwarded entry is invalid in that case, so the record does not add into a sum that has already left.

Stage C only selects between the SRAM and W and compares one tag. The SRAM gives its data about 240 ps after the edge (218 ps from the typical view plus the 10% derate), which leaves about 800 ps for the select, the compare and the decision.

No stall after Q
~~~~~~~~~~~~~~~~

Nothing stops an operation once it has issued. A send operation issues only with an entry reserved in the four-entry victim buffer (``VICTIM_BUFFER_DEPTH``) in front of the packer, and a receive operation only with an entry reserved in the row buffer in front of the row lane. A full flit buffer or a stopped ``net_out`` idles only the send slots. Receive progress never depends on ``net_out``, because two ranks that exchange traffic would otherwise wait on each other's ``net_in``.

Tables
~~~~~~

Each table is a 256x34 tag SRAM ({context[1:0], key[31:0]}) and a 256x128 data SRAM (four FP32 sums), with 256 valid bits in flops so that a reset or a drain can empty it without SRAM writes. A record that finds another tag at its index evicts that entry. A send-table victim goes to the packer with the current run's destination, and a receive-table victim leaves as an eviction row. Each table also keeps a count of valid entries per context, which drives ``send_context_busy`` and ``recv_context_busy`` and the refusal of ``SET_MAP`` and ``SET_SEED``.

Packer
~~~~~~

The packer takes one record a cycle from the victim buffer. It rounds the four sums to BF16, masks lanes that round to zero (a record with no lane left is dropped), codes the key as a difference from the previous record's key in the same flit, and packs records behind the 32-bit header. A record that does not fit closes the flit. Flits are written to the 64x256 flit buffer (32 flits) and leave as two half-flits on the branch's flit-out lane against ``TAP_FLIT_CREDITS`` credits.

At a run end the slice reads every valid send entry through Q in the send slots, in index order, one drain step per slot. The next run's records of that slice wait for the drain. A full table takes about 512 cycles to drain, and longer when all slices drain at once and share ``net_out``. The last flit of every run has its last-of-run bit set, and it is empty (count 0) when no record is left for it.

Unpacker
~~~~~~~~

Received flits arrive as half-flits into ``SLICE_FLIT_SLOTS`` flit slots. The unpacker extracts one record a cycle into an eight-entry receive queue (``RECEIVE_QUEUE_DEPTH``), from which the receive slots issue. The length of a record follows from six descriptor bits (lane mask and key length code), and the bit offset of the next record depends on it. That recurrence is the unpacker's critical loop and closes in one cycle at the slow corner. A flit slot is returned to the steering as two half-flit credits when its last record has been extracted.

Rows and run ends
~~~~~~~~~~~~~~~~~

A row is a key and four FP32 sums, tagged with its context, its slice and its kind (eviction row, flush row, run-end report). Rows leave a slice through the row buffer against ``TAP_ROW_CREDITS`` credits and reach the host hub on the branch row lanes, which the hub packs three to a host-out beat.

- A ``FLUSH`` drains the receive entries of one context in index order. Each drain step issues at Q in the receive slot with the same index check as a record, so a sum still in A1 to W is never read stale. A flush-done marker follows the last flush row of each slice, and the status beat of the ``FLUSH`` is sent after the markers of all eight slices.
- A receive slice that has merged every record of a run, up to its last-of-run flit, sends a run-end report (source rank and slice) on host-out. Every run gives one report from each of the eight receiving slices, even where the slice's flit was empty.
- The host must have seen the reports of every run sent to it before it flushes or remaps a context. Without them it cannot know that every record has been merged.

Host-out sinks
--------------

Each row lane ends in a sink beside the host-out packer, and the packer pops at most one row from each sink per beat. A sink returns one lane credit for each row it frees, and a lane's credits cover its loop at one row a cycle, so the sink holds every row in flight when the packer stops.

.. list-table:: Host-out sinks
   :header-rows: 1

   * - lanes
     - head
     - credit returned
     - credits
     - rows held
   * - 0 to 3 (west branches)
     - two-entry head buffer
     - on the pop
     - 4
     - 5
   * - 4 (south-east branch, one lane register)
     - three head entries
     - when the row enters the head entries
     - 5
     - 8

A near sink refills its head buffer from its backing queue by registered state only, so the pop reaches only the head buffer and the credit register. Its loop is four cycles: the tap's send, the tap register, the head register (where the row is popped) and the credit register. Its backing queue keeps three entries, because with a pop in every cycle the buffer may hold one row while the queue holds the other three.

The far lane comes from the south-east tap, about 500 um east of the packer, and the pop comes late in the cycle, so the registers that take the pop reach the lane's side only through a copy one cycle later. The packer reads the far sink's head entry through its slot AND-OR with a one-hot head select, and only the head select, the entry count and a read count take the pop. The queue side writes the three entries in turn and sends a row while its bound, the rows sent less a copy of the read count one cycle old, is below three. The bound never falls below the rows held and exceeds them by at most the last cycle's pop. Three entries keep a row a cycle flowing: one row is at the head, one was sent in the previous cycle and one is sent now. A row that arrives at free entries can be popped in the next cycle, as in a near sink.

The far lane's credit leaves when a row enters the head entries, so its loop is five cycles: the tap's send, the tap register, the lane register (the row enters the head entries in that cycle), the host-out credit register and the lane's register on the credit. The backing queue has five entries and takes every row in flight while the head entries are full. Assertions in the far sink check in every bench run that no pop comes without a head, that neither the backing queue nor the head entries overflow, that the entry count matches the write and read counts, and that the bound never falls below the entry count.

Rates and latency
-----------------

.. list-table:: Rates
   :header-rows: 1

   * - figure
     - condition
     - required or target
   * - ``send_records_per_kcycle``
     - one slice's keys at host-in, distinct keys
     - at least 495 (limit, scaled by 4/``adder_lanes``)
   * - ``recv_records_per_kcycle``
     - same run, one slice's flits at ``net_in``
     - at least 495 (limit, scaled)
   * - ``same_key_records_per_kcycle``
     - one key at host-in
     - at least 247 (limit, scaled)
   * - ``host_records_per_kcycle``
     - all slices, uniformly hashed distinct keys, no run end in the window
     - 3,500 (design target, 400 Gb/s)
   * - ``recv_aggregate_records_per_kcycle``
     - all slices, a random slice per flit, past table capacity
     - 3,000 (design target)

The host-in peak is four records a cycle and the merge bound is 0.5 records a cycle for each slice and table. Host-out carries three rows a cycle, so when every received record leaves as a row the receive aggregate cannot exceed 3 records a cycle. The design targets are for four adder lanes and halve at two.

Queue model
~~~~~~~~~~~

The sizes of the queues come from a cycle-level model of both paths (``python3 model/queue_model.py``, standard library, about one minute).

- Host-in: four-entry staging queues, 16-entry record queues behind credits, one send operation per two cycles with the index hold, four-entry victim buffers, four records a flit, 32-flit buffers, and ``net_out`` at one flit a cycle with each branch at one flit every two cycles. Run ends drain each send table through the send slots.
- Receive: a random slice for every flit, a two-flit steering queue per branch, ``SLICE_FLIT_SLOTS`` flit slots, an eight-entry receive queue and four records a flit. Row lanes and host-out are left out.

Its output with the default seed is:

.. code-block:: text

   host-in without run ends: 3.67 records/cycle
   host-in with run ends:
       4096 records a run: 2.62 records/cycle
       8192 records a run: 3.00 records/cycle
      16384 records a run: 3.30 records/cycle
      32768 records a run: 3.48 records/cycle
      65536 records a run: 3.58 records/cycle
   3.5 records/cycle holds from about 36864 records a run
   receive aggregate, a random slice per flit:
     2 flit slots: 2.78 records/cycle
     3 flit slots: 3.00 records/cycle
     4 flit slots: 3.14 records/cycle

Seeds 2 and 3 give 3.66 to 3.67 without run ends, a run length of 37,888 to 38,912 records, and 2.76 to 2.78, 2.99 to 3.01 and 3.13 to 3.15 records a cycle for two, three and four slots.

From these figures:

- With 20 records of buffering per slice (staging queue and record queue) the host rate without run ends is 3.67, above the 3.5 target.
- Each run end costs about one drain of a full table. The 3.5 target holds only for runs of about 37,000 records or more, and shorter runs give less (3.00 at 8,192). The workload run keeps run ends out of its window, and the short-run case checks only correctness.
- Two flit slots reach 2.78 records a cycle, under the 3.0 target. The target needs ``SLICE_FLIT_SLOTS`` of at least 3, which reaches it with no margin, and four slots give 3.14.

Latency
~~~~~~~

A record must be merged (its W cycle) within 12 cycles of its beat being accepted, without contention. The budget is 11 cycles.

.. list-table:: Merge latency
   :header-rows: 1

   * - step
     - cycles
   * - host-in register
     - 1
   * - hash
     - 1
   * - staging queue write
     - 1
   * - slice record port register
     - 1
   * - Q, waiting for the table's slot parity
     - up to 1
   * - R
     - 1
   * - C
     - 1
   * - A1 to A3
     - 3
   * - W
     - 1
   * - total
     - 11

The staging queue drives the record port from a register, and a record written into an empty queue with a credit in hand goes straight into that register, so the queue costs no cycle of its own. The record ports of slices 6 and 7 run about 770 um from the host hub, further than one cycle of wire at the slow corner, and carry one lane register, which uses the spare cycle: their records merge in 12 cycles, the others in 11. Assertions in the host hub and in the slice check both parts of the budget in every bench run.

Memories
--------

Every SRAM is single-port, reads in the cycle after its address, and sits behind a wrapper (``cxe_sram_*``) with our own behavioural model. The platform has only typical views of these macros, so their timing is an estimate and carries a 10% derate at every corner.

.. list-table:: SRAMs per slice
   :header-rows: 1

   * - macro
     - size (um)
     - use
     - count
     - IR estimate
   * - ``fakeram7_256x34``
     - 8.93 x 42.00
     - send tag, receive tag
     - 2
     - 1 mW each
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - send data, receive data
     - 2
     - 2 mW each
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - flit buffer, 32 flits
     - 1
     - 1 mW

The eight slices hold all 40 SRAMs. The IR estimates are added on top of each macro's Liberty power.

Clocks, modes and resets
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``clk_eng``
     - ``cxe_pll`` output (nine times the reference)
     - 1.111 ns
     - engine, every data port
   * - ``clk_ref``
     - pin ``ref_clk``
     - 10 ns
     - PLL controller, and the engine in ``bypass``
   * - ``clk_test``
     - pin ``test_clk``
     - 10 ns
     - every register in ``shift``

The engine and reference clocks are asynchronous. Uncertainty is 35 ps for setup (including PLL jitter) and 8 ps for hold. Setup is timed at SS, 0.63 V, 100 C and hold also at FF.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - pins
     - engine clock
   * - ``func``
     - ``pll_bypass`` = 0, ``test_mode`` = 0
     - PLL output
   * - ``bypass``
     - ``pll_bypass`` = 1, ``test_mode`` = 0
     - ``ref_clk``, PLL may be stopped
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``test_clk``. ``test_mode`` serves scan shift and capture only, and traffic in it is not defined.

The engine clock passes two multiplexers (PLL or ``ref_clk``, then ``test_clk``) and one clock gate. The reference domain has its own multiplexer (``ref_clk`` or ``test_clk``). ``test_mode`` forces every clock gate open.

A clock gate's clock arrives early in the tree, so its enable has less of the period than a register's input. No slice port reaches a gate enable: the unpacker's port register and the flit-out credit count run on the ungated slice clock. At the top, the packer's pop never reaches a host-out backing queue or its gates (Host-out sinks).

Clock-good transfer
~~~~~~~~~~~~~~~~~~~

The engine sees no edge from an unlocked PLL. The reference domain declares the clock good, and that bit opens the engine clock gate.

- The PLL's lock output is synchronized to the reference domain, and a 5-bit lock counter then counts 31 reference cycles.
- The clock-good register in the reference domain is set at the next reference edge. In ``bypass`` it is set at the first reference edge after the reference reset ends, without waiting for lock.
- The bit crosses on the raw engine clock (after the multiplexers, before the gate) through a two-stage synchronizer and drives the enable of the engine clock gate. Both stages are asynchronously cleared flops outside the scan chains. The reference reset and loss of lock clear them at once, so the gate closes before the PLL stops.
- The PLL's reset input is the reference reset delayed by two reference edges, so the gate has closed when the PLL output stops.
- Loss of lock clears the engine only in ``func``. It is masked when ``pll_bypass`` or ``test_mode`` is 1, because there the PLL may never lock.

Resets
~~~~~~

.. list-table:: Resets
   :header-rows: 1

   * - input
     - own clock
     - minimum length
     - clears
   * - ``ref_rst_n``
     - reference clock (``test_clk`` in ``test_mode``)
     - 2 reference cycles
     - reference domain, PLL, clock-good gate, and the engine
   * - ``eng_rst_n``
     - engine clock
     - 2 engine cycles, counted from the first edge after the gate opens
     - engine only

``eng_rst_n`` alone resets the engine and nothing else.

- Its assertion is synchronized. It enters the first stage of the engine reset synchronizer on the gated engine clock, so the engine reset asserts on the second engine edge and the handshake outputs change only on engine edges. A pulse of two engine cycles is sampled cleanly by at least one edge.
- Every engine register is cleared: queues, pipelines, the valid bits of both tables (every table is empty), packer, flit buffer pointers, unpacker, lanes, configuration (rank 0, seed 0, every context disabled) and ``dropped_records``. Records, flits and rows in flight are lost, and a run cut by the reset gets no last-of-run flit.
- All registers reset synchronously on one edge. Clock gates whose registers need the reset are enabled while the reset is asserted. Each slice registers the engine reset once at its boundary, so a slice enters and leaves reset one edge after the top.
- The PLL, the lock counter, the clock-good gate and the engine clock outputs keep running, so the neighbours keep their clock.
- The engine leaves reset two engine edges after ``eng_rst_n`` rises.

``ref_rst_n`` alone resets everything, because it stops the engine clock.

- It clears the reference reset synchronizer, the clock-good synchronizer and the engine reset synchronizer asynchronously. The gate closes, the engine reset asserts at once and the handshake outputs fall without waiting for an edge.
- Two reference cycles guarantee that one reference edge inside the pulse clears the clock-good register, so the gate cannot reopen on the old lock when the pulse ends. The PLL is reset two reference edges after the reference reset asserts, so its lock falls and holds the engine cleared until it relocks.
- After release the reference reset ends on the second reference edge, the PLL reset two edges later, then the PLL locks, the lock is synchronized and counted, the clock-good bit crosses, and the gate opens. The engine reset ends two gated edges later, so every engine register is cleared synchronously on two edges.

No port accepts a transfer while the logic behind it is in reset. ``host_in_tready``, ``net_in_ready``, ``host_out_tvalid`` and ``net_out_valid`` are gated low by the engine reset at the pins, because their registers clear only on an edge. The slice ports are credit based. A slice leaves reset one edge after the top, and no record, flit or credit can reach a slice port sooner than three edges after the top leaves reset, so nothing is lost in that edge.

Both stages of every reset synchronizer are ``DFFASRHQNx1`` flops, cleared asynchronously and kept out of the scan chains. No ASAP7 scan flop has an asynchronous reset, so every other register uses a synchronous reset.

Engine clock outputs
~~~~~~~~~~~~~~~~~~~~

``eng_clk_west`` (west edge, for the DMA bridge) and ``eng_clk_notch`` (at the notch, for the transport engine) are the gated engine clock through a kit buffer. They stop with the gate and run through ``eng_rst_n``. The clock tree balances them with the port registers, so their arrival at the pins equals the mean clock arrival at the port registers, which is the reference of the port budgets. Our own timing script checks that arrival after clock tree synthesis, and the check stays open until the tree is built.

Floorplan
---------

Slice
~~~~~

The slice outline follows from its SRAM and cell area at 53% utilization.

- SRAM: 2 x 375.1 + 2 x 1,404.5 + 1,556.1 = 5,115 um2.
- First synthesis with ``ADDER_LANES`` = 4 and scan flops in place: 12,842 um2 of instances including the SRAMs, so about 7,700 um2 of cells (57,082 cells).
- At 53% the core needs 24,230 um2.
- The height is set by the SRAMs: a 14.04 um port band, a table column of tag SRAM (42 um) and data SRAM (84 um) on each long edge, and the flit buffer (46.8 um) at the north edge between the columns, 186.84 um in all. The core is 130.68 x 185.76 um (24,275 um2, 52.9%) inside a 0.54 um margin, so the slice outline is 131.76 x 186.84 um.
- The send table's SRAMs are a column on the west edge and the receive table's on the east edge, the flit buffer at the north edge. Every port is on the south edge, which faces the spine.

The cell area is 2.4 times the first estimate of 3,200 um2.

The RTL is frozen at commit 83f732e, and the outline is fixed with it. One change followed, for the crossings check: the port gating takes the engine reset synchronizer's second stage, so that its first stage feeds one flop (commit 1cef5ba). At that commit the slice synthesizes to 46,186 cells and 11,201 um2 with its SRAMs, and the routed slice of commit 12b0842 (sign-off run cxe_slice) holds 7,663 um2 of cells besides the 5,115 um2 of SRAMs, 12,778 um2 or 52.6% of the 24,275 um2 core. The 131.76 x 186.84 um slice outline therefore stands, and so does the die below: 796.80 x 511.92 um less the 367.45 x 255.96 um notch, 313,845 um2 (``die_area_um2``).

Arrangement
~~~~~~~~~~~

The outline is a rectangle with its north-east quarter removed for the transport engine. The slices sit in two rows around a horizontal spine of top logic that runs from the west edge to the east edge.

- North-west row: slices 0, 1, 2, ports on their south edge.
- South row: slices 3, 4, 5, the top column, slices 6, 7. These slices are mirrored (MX) so their ports face the spine.
- Spine: 130 um tall west of the notch. The notch's south edge lies on its middle line, so 65 um of spine remains under the notch.
- Top column: 100 um wide, under the notch's inner corner. It holds ``cxe_pll`` with its halo (46 x 56 um) at the south edge, the reference and test pins beside it, the clock multiplexers, lock counter and reset logic, and the ``net_out`` merge at its north end.

Channels between neighbouring slices carry no signals, because every slice port is on the spine edge and the top crosses slices only on M7. We make them 10 um, inside the 12 um limit, which leaves room for the 2 um placement halo of each slice and for the top's straps between them. The die margin is about 4 um, and positions snap to the 0.054 um site and 0.27 um row grid. The placement tools take only a rectangular die, so the notch is a region of the 796.80 x 511.92 um rectangle with no rows and every layer blocked up to M9.

.. list-table:: Main sizes
   :header-rows: 1

   * - item
     - derivation
     - size (um)
   * - slice
     - see above
     - 131.76 x 186.84
   * - three slices in a row
     - 3 x 131.76 + 2 x 10
     - 415.28
   * - two slices (south-east)
     - 2 x 131.76 + 10
     - 273.52
   * - die width
     - 4.05 + 415.28 + 100 + 273.52 + 3.95
     - 796.80
   * - die height
     - 4.05 + 186.84 + 129.87 (spine on the row grid) + 186.84 + 4.32
     - 511.92
   * - notch corner
     - x = 4.05 + 415.28 + 10, y = 4.05 + 186.84 + 65, on the grid
     - (429.35, 255.96)
   * - notch
     - 796.80 - 429.35 by 511.92 - 255.96
     - 367.45 x 255.96
   * - die area
     - 796.80 x 511.92 less the notch
     - 313,845 um2 (slices 63%)

The notch corner falls one channel inside the top column. The far slice (slice 0) has its port centre about 400 um from the notch corner, and slice 7's record port about 770 um from the host hub. The slice shape and the arrangement are refined with the slicing-tree and shape-curve method of the thesis A Routability-Driven Floorplanning Methodology With Fixed-outline Constraint (Chapter 6, Legalization Stage), judged at global route.

Pins and cuts
~~~~~~~~~~~~~

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - pins
     - count
     - space
   * - west, at the spine
     - ``host_in_*``, ``host_out_*``, ``eng_clk_west``
     - 1,033
     - the 130 um of the spine on M4 and M6, which at every other track hold 18.2 pins per um (2,370)
   * - notch west edge, from the corner up
     - ``net_in_*``
     - 514
     - half on M4 at 0.144 um and half on M6 at 0.128 um, about 38 um beside the spine
   * - notch south edge, from the corner east
     - ``net_out_*``, ``eng_clk_notch``
     - 515
     - M5 at 0.144 um, about 75 um
   * - south, either side of the PLL halo
     - ``ref_clk``, ``test_clk``, resets, ``pll_bypass``, ``test_mode``, ``scan_en`` west of the PLL, then ``scan_in``, and ``scan_out`` east of it
     - 119
     - within about 150 um of the PLL

A slice has 874 pins on its 131.76 um spine edge on M3 and M5, with the clock at the centre.

The spine's width is set by the wires that cross it east to west. We count the signals crossing two cuts, with a record port at 117 wires (valid, 115 data, credit), a row lane at 170 wires per row, and a flit lane pair at 516 wires. About 42 horizontal tracks per um remain on M2, M4 and M6 after rails, straps and the global router's derating.

.. list-table:: Spine cuts
   :header-rows: 1

   * - cut
     - signals
     - count
     - per um
   * - west end, east of slices 0 and 3 (130 um)
     - record ports of six slices (702), row lanes (850), north-west and south-west flit lane pairs (1,032), control and status (about 100)
     - about 2,680
     - 21 (49%)
   * - under the notch, east of the corner (65 um)
     - north-west and south-west flit-out lanes (516), south-east flit-in lane (258), south-east record ports (234), south-east row lane (170), control (about 60)
     - about 1,240
     - 19 (45%)

The corner cut closes only because the network hub is split across the corner, with the steering west of it and the merge in the top column.

The cuts alone would allow a 90 um spine, and the first floorplan had one, but its global route did not converge. The limit was the rows of slice pins, not the middle of the spine. A net that reaches the same pin of several slices (the branches' ``flit_in_data``, the settings, the flush command, reset and the test controls) has its Steiner trunk on the line of those pins, inside gcells that the slices block. Each such slice pin therefore has a buffer of its own in front of it, and the nets' buffers are set back from the edge in steps of 1.5 um so the trunks spread over the spine. With the buffers a 90 um spine still overflowed at its west end, and a 130 um spine routed with no overflow, so the spine is 130 um tall west of the notch and 65 um under it.

Layers and PLL
~~~~~~~~~~~~~~

- Slices route on M1 to M6 with their supply pins on M6 straps. The top routes on M1 to M7, and M8 and M9 carry only supply.
- The top crosses slices only on M7, which is vertical, so east-west top routing stays in the spine.
- ``cxe_pll`` (30 x 40 um) has its pins on its north edge on M5. Its LEF obstructs M1 to M7 over the macro, so no signal wire crosses it below M8. An 8 um halo keeps every cell out. ``VDDPLL`` comes from two dedicated bumps above it, on the PLL's M8 stripes.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

- Slice: M1 and M2 rails, M5 straps (2.16 um pitch) and M6 straps (4.32 um pitch). The M6 straps are the slice's supply pins.
- Top: rails and straps alike in top areas, and an M8/M9 mesh over the whole die that drops to the slices' M6 pins.
- Bumps: VDD and VSS each on a 50 um grid, offset from each other by 25 um, and two ``VDDPLL`` bumps over the PLL.
- The sign-off sources are the points of the M9 straps under each bump's pad, not one point a bump.

The 2% limit is split between the levels, because their drops add. The top has 1.6% on VDD and on ``VDDPLL`` (10.1 mV at 0.63 V) and a slice 0.4% (2.5 mV) from its M6 pins to its rails. A slice draws about 23 mW from its SRAMs and flop clock pins alone (an estimate, with the 2 mW and 1 mW SRAM figures added to their Liberty power). If the top is over its share, the bump pitch is tightened. The PLL draws 4 mW on ``VDDPLL``.

Clock tree
~~~~~~~~~~

The PLL and the multiplexers are in the top column. A trunk on M6 and M7 goes north to the spine, then east and west to each slice's clock port at the middle of its spine edge and to the top's own registers. Every slice has the same internal latency, so the top balances its taps to the slice ports and delays its own registers and the two engine clock outputs by that latency. Skew must be at most 100 ps across slices and top, and insertion at most 600 ps from the PLL output, both measured flat by our own script.

Budgets
-------

Top ports
~~~~~~~~~

Every top port is registered next to its pin. Budgets are input and output delays against the mean clock arrival at the port registers.

.. list-table:: Top port budgets
   :header-rows: 1

   * - ports
     - input delay (max)
     - output delay (max)
     - min
   * - ``host_*``
     - 555 ps
     - 555 ps
     - 0
   * - ``net_*``
     - 445 ps
     - 445 ps
     - 0
   * - ``scan_*``
     - half the test period
     - half the test period
     - 0

Resets are bounded to one period of the mode's engine clock and have no hold check, because each reaches only a synchronizer.

Slice ports
~~~~~~~~~~~

Every slice input and output is registered inside the slice, and the tap registers sit beside it in the spine. A slice port path is therefore the tap's clock-to-output, at most about 30 um of wire, and the slice's own pin-to-register or register-to-pin path. We give each side 40% of the period as its first budget.

.. list-table:: Slice port budgets
   :header-rows: 1

   * - ports
     - delay outside the slice (max)
     - left inside the slice
   * - inputs
     - 445 ps (tap clock-to-output, wire, skew)
     - 631 ps to the first register
   * - outputs
     - 445 ps (wire, tap setup, skew)
     - 631 ps from the last register

The 631 ps is 1,111 ps less 35 ps of uncertainty and the outside budget. The budgets are rederived from the placed top and written into the slice's own configuration.

Cells
~~~~~

.. list-table:: Cell estimates
   :header-rows: 1

   * - level
     - estimate
     - limit ``cells``
     - sign-off size bar
   * - ``cxe_slice``
     - 23,000
     - 46,000
     - 69,000
   * - ``lingcod_cxe`` (without slices)
     - 16,000
     - 32,000
     - 48,000

The limit is twice the estimate and the sign-off size bar is 1.5 times the limit, three times the estimate. Our own count tracks the estimate. The first synthesis of the slice gave 57,082 cells with four adder lanes, 2.5 times the estimate and under the bar. ``ADDER_LANES`` is set after the first synthesis to bring the slice nearest 23,000 cells. The top holds about 11,000 registers as planned, so its lane registers are kept to what distance needs. SLVT cells must be at most 25% of cells, measured by our own script.

Scan
----

- Full scan on every flop except the reset synchronizers and the clock-good synchronizer, which are ``DFFASRHQNx1`` and have no scan twin.
- ASAP7's scan flop has only a QN output and no reset, so every chain inverts at each flop. Our own script swaps flops for scan flops after synthesis and stitches chains after global placement. Flops are grouped by clock net (at the top inside 50 um tiles), so a chain changes clock net only between groups, and no chain ends on a synchronizer's first stage.
- Chains hold at most about 1,500 flops. A slice has seven chains (``SLICE_SCAN_PORTS``), six of 1,335 flops and one of 1,334 (9,344 in all).
- The top has 17 chains of its own (``TOP_OWN_SCAN_PORTS``), and ``TOP_SCAN_PORTS`` (73) includes the slices' 56. Each slice chain is entered through a segment of 187 or 188 top flops placed next to the slice's ``scan_in`` pin, so each chain through a slice holds 1,524 flops and the top's own chains 1,506 to 1,521 (111,186 flops in all).
- ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode`` are on the south edge. Shift runs at 100 MHz on ``test_clk``.

Verification
------------

The reference model writes the test cases, and the self-checking top-level testbench compares every flit on ``net_out`` and every beat on host-out with them. Each bench run below is selected by name.

.. list-table:: Bench runs
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - sustained all-slice traffic both ways, uniformly hashed distinct keys, no run end in the window. Prints ``host_records_per_kcycle`` (target 3,500) and gives the activity for power.
   * - ``slice_rate``
     - one slice's keys at host-in and at ``net_in``, four records a beat for one slice. Prints ``send_records_per_kcycle``, ``recv_records_per_kcycle`` and ``adder_lanes``.
   * - ``same_key``
     - one key at host-in, forwarding from W. Prints ``same_key_records_per_kcycle``.
   * - ``recv_aggregate``
     - all-slice receive past table capacity, a random slice per flit. Prints ``recv_aggregate_records_per_kcycle`` (target 3,000).
   * - ``vectors``
     - the model's cases: basic, evictions, packing, receive, loopback, config, arithmetic and short runs.
   * - ``resets``
     - power-up with both resets low, ``eng_rst_n`` alone and ``ref_rst_n`` alone in mid-traffic, and an access in the first cycle after each reset ends, and ``eng_rst_n`` during a flush of each slice in turn, with a new FLUSH waiting. No transfer is accepted in reset and none is lost outside it, and a flush row comes only while a FLUSH of its context still owes its status.
   * - ``reset_min``
     - each reset at its minimum length, alone and together, from a random start state, with the assertion swept over every cycle of the clock-good transfer.
   * - ``config_flush``
     - map and seed writes accepted and refused, a map write right after a run's last beat, a flush during receive traffic, drained entries hit again at spacings of 2, 4 and 6 cycles, and ``net_out`` held low for thousands of cycles while receive traffic and flushes complete.
   * - ``short_runs``
     - runs shorter than a table, empty last-of-run flits, every record delivered exactly once across run ends, and every run-end report.
   * - ``bypass``
     - the engine on ``ref_clk`` with the PLL stopped, and capture in ``test_mode`` on ``test_clk``.

Our own scripts cover the rest:

- a scan shift simulation through every chain;
- a short four-state simulation (Icarus) in which no control output is unknown after reset;
- flat timing with extracted parasitics across both levels, with skew and insertion at the port registers and the engine clock outputs;
- SLVT share, cell counts against the estimates, and the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains, routing layers).

Setup and hold in every mode at both corners, port budgets, crossings, equivalence, coverage, mutants, the power grid, IR drop, DRC and LVS are checked by the ``signoff`` command at each level.
