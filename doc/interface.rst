Lingcod-CXE interface
=====================

This note gives everything that is seen at the ports of ``lingcod_cxe`` and of its partition ``cxe_slice``: the ports, the configuration commands and status, the record, flit and row formats, the arithmetic, and the outcome wherever two requests meet on one address or resource. Bit 0 is the least significant bit of every field. Sizes come from ``cxe_pkg``.

Top ports
---------

All ports except the clock inputs and outputs belong to the engine clock ``clk_eng`` in ``func`` and to ``ref_clk`` in ``bypass``. Every port is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ref_clk``
     - in
     - 1
     - 100 MHz reference from a chip pin
   * - ``test_clk``
     - in
     - 1
     - 100 MHz scan clock
   * - ``ref_rst_n``
     - in
     - 1
     - reference-domain reset, asynchronous, active low; also stops the PLL and resets the engine
   * - ``eng_rst_n``
     - in
     - 1
     - engine-domain reset, asynchronous, active low; the PLL keeps running
   * - ``pll_bypass``
     - in
     - 1
     - static; 1 runs the engine on ``ref_clk``
   * - ``test_mode``
     - in
     - 1
     - static; 1 runs every clock from ``test_clk`` and opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - ``TOP_SCAN_PORTS``
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``TOP_SCAN_PORTS``
     - scan chain outputs
   * - ``eng_clk_west``
     - out
     - 1
     - gated engine clock for the DMA bridge, at the west edge
   * - ``eng_clk_notch``
     - out
     - 1
     - gated engine clock for the transport engine, at the notch
   * - ``host_in_tvalid``
     - in
     - 1
     - AXI4-Stream, host to engine
   * - ``host_in_tready``
     - out
     - 1
     -
   * - ``host_in_tdata``
     - in
     - 512
     - four records, or one configuration command
   * - ``host_in_tlast``
     - in
     - 1
     - last beat of a run; 1 on every configuration beat
   * - ``host_in_tuser``
     - in
     - 1
     - 1 marks a configuration command
   * - ``host_out_tvalid``
     - out
     - 1
     - AXI4-Stream, engine to host
   * - ``host_out_tready``
     - in
     - 1
     -
   * - ``host_out_tdata``
     - out
     - 512
     - three row slots, or one status beat
   * - ``host_out_tlast``
     - out
     - 1
     - always 1 (every beat is a packet)
   * - ``host_out_tuser``
     - out
     - 1
     - 1 marks a status beat
   * - ``net_out_valid``
     - out
     - 1
     - flit to the transport engine
   * - ``net_out_ready``
     - in
     - 1
     -
   * - ``net_out_data``
     - out
     - 512
     - one flit
   * - ``net_in_valid``
     - in
     - 1
     - flit from the transport engine
   * - ``net_in_ready``
     - out
     - 1
     -
   * - ``net_in_data``
     - in
     - 512
     - one flit

A transfer happens on a rising edge of the engine clock where valid and ready are both 1. Valid never waits for ready, and data is held while valid is 1 and ready is 0. ``host_in_tready``, ``net_in_ready``, ``host_out_tvalid`` and ``net_out_valid`` are 0 whenever the engine is in reset. ``eng_rst_n`` is synchronized to the engine clock on assertion, so the engine enters reset on the second engine edge after it falls; a transfer on either of those two edges is taken and then lost with the rest of the engine's state. ``ref_rst_n`` and loss of lock put the engine into reset at once.

Host-in records
---------------

A record beat (``host_in_tuser`` = 0) holds four 128-bit record slots, slot ``s`` at bits ``[128s+127:128s]``. The slots are taken in order 0 to 3.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - four BF16 values, lane ``l`` at ``[16l+15:16l]``
   * - ``[95:64]``
     - key
   * - ``[103:96]``
     - destination rank
   * - ``[111:104]``
     - table ID
   * - ``[112]``
     - present; a slot with 0 is empty and ignored
   * - ``[127:113]``
     - reserved, 0

A run is the sequence of records up to and including the beat with ``host_in_tlast`` = 1. Its destination is the destination rank of its first present record, even if that record is dropped; the destination fields of its other records are ignored. A run with no present record sends nothing. A configuration beat inside a run does not end the run. A record whose table ID matches no enabled context is dropped and counted (``dropped_records`` in the status). If two enabled contexts hold the same table ID, the lower context number is used.

Each record is placed by a hash of its key and context. With ``x = key ^ seed ^ CONTEXT_SALT[context]``, output bit ``i`` is the parity of ``x & HASH_MASK[i]`` for ``i`` = 0 to 10. Bits ``[2:0]`` give the slice and bits ``[10:3]`` the table index. The constants are these, from index 0.

.. list-table::
   :header-rows: 1

   * - constant
     - values
   * - ``HASH_MASK[0]`` to ``[10]``
     - ``0xE817947C``, ``0xC568A5AE``, ``0x5B77004F``, ``0xC87630E7``, ``0xBC59C22E``, ``0x3DC8D057``, ``0x1B711575``, ``0x9B41DDC4``, ``0x3D456D94``, ``0x82E664F6``, ``0x7ECE6910``
   * - ``CONTEXT_SALT[0]`` to ``[3]``
     - ``0x00000000``, ``0x164EE50B``, ``0x33C51C78``, ``0x68E31E22``

Configuration commands
----------------------

A configuration beat (``host_in_tuser`` = 1, ``host_in_tlast`` = 1) holds one command. Commands take effect in stream order, and host-in is stalled from a command's acceptance up to and including the edge on which its status beat is taken. Every command is answered by exactly one status beat.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[3:0]``
     - opcode
   * - ``[15:8]``
     - tag, echoed in the status
   * - ``[17:16]``
     - context
   * - ``[24]``
     - enable (``SET_MAP``)
   * - ``[39:32]``
     - table ID (``SET_MAP``)
   * - ``[47:40]``
     - rank (``SET_RANK``)
   * - ``[95:64]``
     - seed (``SET_SEED``)
   * - others
     - reserved, 0

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - action
   * - 1
     - ``SET_RANK``
     - sets the local rank, which is the source rank of every flit sent
   * - 2
     - ``SET_MAP``
     - sets context ``c`` to table ID and enable
   * - 3
     - ``SET_SEED``
     - sets the hash seed
   * - 4
     - ``FLUSH``
     - drains every receive-table entry of context ``c`` as flush rows
   * - 5
     - ``READ_STATUS``
     - returns the status only
   * - others
     -
     - none; the status reports ``BAD_OPCODE``

``SET_RANK``, ``SET_MAP`` and ``SET_SEED`` wait until every earlier record has been merged and every send drain has finished, which is when each slice has sent the last-of-run flit of every earlier run end. ``SET_MAP`` is then refused (``REFUSED``, nothing changes) if it changes the table ID or enable of a context and any send or receive table holds an entry of that context. ``SET_SEED`` is refused if any table holds any entry. A record taken at ``net_in`` before a ``SET_SEED`` is accepted is indexed with either seed and merged exactly once. ``SET_RANK`` is never refused. A flit carries the local rank in force when it is closed, so the host changes the rank only between runs. A ``SET_MAP`` that leaves the context as it was is accepted. The host must flush a context on every rank, after it has received the run-end reports of every run sent to it, before it remaps that context.

``FLUSH`` is sent to every slice at once. Its status beat is sent after the last flush row of every slice has been sent on host-out. A record that reaches a receive table while the flush is running is merged either before or after the drain step of its index, in the order of the two at stage Q; it is counted exactly once in either case.

A status beat shows the state after its command. ``READ_STATUS``, ``FLUSH`` and a bad opcode do not wait for earlier records, so their busy bits need not show records still on their way to a table. Records that the packer drops are not counted in ``dropped_records``, and reading the status does not clear it.

After reset the local rank is 0, the seed is 0, and every context is disabled.

Status beat
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[3:0]``
     - opcode echoed
   * - ``[15:8]``
     - tag echoed
   * - ``[17:16]``
     - result: 0 ``OK``, 1 ``REFUSED``, 2 ``BAD_OPCODE``
   * - ``[47:40]``
     - local rank
   * - ``[95:64]``
     - hash seed
   * - ``[99:96]``
     - context enables, bit ``c`` for context ``c``
   * - ``[111+8c:104+8c]``
     - table ID of context ``c``
   * - ``[167:136]``
     - ``dropped_records``, saturating
   * - ``[171:168]``
     - contexts that a receive table holds entries of
   * - ``[175:172]``
     - contexts that a send table holds entries of
   * - others
     - 0

Host-out rows
-------------

A row beat (``host_out_tuser`` = 0) holds three 160-bit slots at ``[159:0]``, ``[319:160]`` and ``[479:320]``, and a tag byte for slot ``s`` at ``[480+8s+7:480+8s]``. Slots are filled in order from 0; a beat may leave slots empty.

.. list-table::
   :header-rows: 1

   * - slot bits
     - row
     - run-end report
   * - ``[31:0]``
     - key
     - ``[7:0]`` source rank, ``[10:8]`` slice
   * - ``[63:32]``
     - lane 0 sum, FP32
     - 0
   * - ``[95:64]``
     - lane 1 sum
     - 0
   * - ``[127:96]``
     - lane 2 sum
     - 0
   * - ``[159:128]``
     - lane 3 sum
     - 0

.. list-table::
   :header-rows: 1

   * - tag bits
     - field
   * - ``[0]``
     - slot present
   * - ``[2:1]``
     - kind: 0 eviction row, 1 flush row, 2 run-end report
   * - ``[4:3]``
     - context
   * - ``[7:5]``
     - slice

A run-end report is sent once a receive slice has merged every record of a run from one source rank, or has ordered each of them ahead of any later flush step. Its tag has context 0, and slot bits ``[159:11]`` are 0. Each rank's slices end every run with a last-of-run flit, so a run from one source gives eight reports, one from each slice. Rows of one slice leave in the order in which that slice produced them; rows of different slices may interleave in any order.

Network flits
-------------

A flit is 512 bits: a 32-bit header and a body of packed records.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - destination rank
   * - ``[15:8]``
     - source rank
   * - ``[18:16]``
     - slice, which is the same at sender and receiver
   * - ``[19]``
     - last of run
   * - ``[23:20]``
     - record count, 0 to 15
   * - ``[31:24]``
     - reserved, 0

Records follow from bit 32 without gaps. Each record is an 8-bit descriptor, a key field, and the present lanes' BF16 values in lane order, 16 bits each. Inside a record the descriptor takes the lowest bits, then the key field, least significant bit first, then the present lanes in rising lane order. Bits after the last record are 0.

.. list-table::
   :header-rows: 1

   * - descriptor bits
     - field
   * - ``[3:0]``
     - lane mask, bit ``l`` for lane ``l``
   * - ``[5:4]``
     - key length code ``L``; the key field is ``8(L+1)`` bits
   * - ``[7:6]``
     - context

The key field holds ``(key - previous key) mod 2^32`` in the fewest whole bytes that hold it, where the previous key is that of the record before it in the same flit, and 0 for the first record. The first key of every flit is therefore absolute. A record that does not fit in what is left of the body closes the flit and starts the next one. A record is 32 to 104 bits, so a flit holds 4 to 15 records.

Every run sent by a slice ends with exactly one flit whose last-of-run bit is 1. The last-of-run bit goes on the open flit even when that flit is exactly full. If the slice has no record left for the run, that flit is empty (count 0). The receiving slice computes each record's index from its own hash seed. A slice's flits keep their order on ``net_out``; flits of different slices interleave a whole flit at a time, in any order. The transport engine delivers on ``net_in`` only flits whose destination is the local rank, and the block does not check the destination field. Each flit is steered by its slice field.

Arithmetic
----------

Sums are FP32 with round to nearest, ties to even, with subnormal inputs read as zero of the same sign and subnormal results written as zero of the same sign. A NaN operand, or infinities of opposite sign, give ``0x7FC00000``. A BF16 value is widened by appending 16 zero bits.

- A new send-table entry takes the widened values of its record exactly, without an add, so a subnormal or NaN value is kept as it is. A hit adds each widened value to its lane's sum.
- A new receive-table entry takes the widened values of the lanes present in its record exactly, and +0 in the others. A hit adds the widened values of the present lanes and leaves the other sums exactly as they are.
- The packer rounds each FP32 sum to BF16 with round to nearest, ties to even and no flush of subnormals (NaN gives ``0x7FC0``). A lane whose rounded value is +0 or -0 is masked out. A record with no lane left is dropped.

Records that meet in a table
----------------------------

Each slice holds a send table and a receive table of 256 entries, each an FP32 sum per lane with the tag {context, key}, and merges records into each table in the order in which they reach it. A received record is merged whether or not its context is enabled on this rank. A record whose tag matches the entry at its index adds into it. A record that finds another tag evicts that entry and takes its place: a send-table victim goes to the packer with the current run's destination, a receive-table victim leaves as an eviction row. A record that finds the index empty starts an entry.

At the end of a run every valid send-table entry is drained to the packer in index order, and the last flit follows. The next run's records of that slice wait for the drain. A flush drains the receive-table entries of its context in index order. A drained entry is gone: a record of the same index that follows the drain step starts a new entry, whatever the spacing of the two.

Slice ports
-----------

Every slice port is registered inside the slice. Valid inputs carry one transfer in each cycle in which they are 1, and each transfer is paid for by one credit pulse back to the sender, when the receiver frees the space. Each sender starts from the credit count in the table after reset.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - gated engine clock (``clk_eng``), or ``test_clk`` in shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SLICE_SCAN_PORTS``
     -
   * - ``slice_id``
     - in
     - 3
     - static, the slice's number
   * - ``local_rank``
     - in
     - 8
     - static while traffic flows
   * - ``hash_seed``
     - in
     - 32
     - static while traffic flows
   * - ``record_valid``, ``record_data``
     - in
     - 1, 115
     - records and run ends from the host hub; credits ``SLICE_RECORD_CREDITS`` (16)
   * - ``record_credit``
     - out
     - 1
     -
   * - ``flit_in_valid``, ``flit_in_data``
     - in
     - 1, 256
     - received flits as two halves, bits ``[255:0]`` first; credits ``SLICE_FLIT_IN_CREDITS`` halves
   * - ``flit_in_credit``
     - out
     - 1
     -
   * - ``flit_out_valid``, ``flit_out_data``
     - out
     - 1, 256
     - flits to send as two halves, bits ``[255:0]`` first
   * - ``flit_out_credit``
     - in
     - 1
     - credits ``TAP_FLIT_CREDITS`` halves
   * - ``row_valid``, ``row_data``
     - out
     - 1, 168
     - rows and markers for host-out
   * - ``row_credit``
     - in
     - 1
     - credits ``TAP_ROW_CREDITS``
   * - ``flush_valid``, ``flush_context``
     - in
     - 1, 2
     - one-cycle flush command
   * - ``send_context_busy``, ``recv_context_busy``
     - out
     - 4, 4
     - bit ``c`` is 1 while the table holds an entry of context ``c``

.. list-table:: ``record_data``
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - BF16 values
   * - ``[71:64]``
     - table index
   * - ``[103:72]``
     - key
   * - ``[105:104]``
     - context
   * - ``[113:106]``
     - destination rank
   * - ``[114]``
     - 1 for a run end (other fields but the destination are 0)

.. list-table:: ``row_data``
   :header-rows: 1

   * - bits
     - field
   * - ``[159:0]``
     - row, as in a host-out slot
   * - ``[161:160]``
     - kind: 0 eviction row, 1 flush row, 2 run-end report, 3 flush done
   * - ``[163:162]``
     - context
   * - ``[166:164]``
     - slice
   * - ``[167]``
     - 0

A flush-done marker follows the last flush row of a slice and is not sent to the host.
