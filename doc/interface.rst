=====================
Tile binner interface
=====================

The tile binner talks to four neighbors: the geometry stage on the primitive link, the memory fabric
on a list write stream and a list read stream, the rasterizer on the request, dispatch and verdict
interface, and the video timing and palette block on the blank mask. Configuration and the error log
are reached over a byte-wide ring on its own clock. Every port name starts with the prefix of its
interface. The function behind the ports is described in the *Tile binner specification*.


Ports
=====

Every output is driven by a flip-flop, and every input goes straight into a flip-flop, except the
clocks, the resets and the scan controls. ``list_wr_ready``, ``list_rd_req_ready`` and
``rast_disp_ready`` also drive the load enable of their stream's output register through one gate.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs (0 until the chains are stitched after placement)
   * - ``prim_valid``
     - in
     - 1
     - core
     - A primitive record is offered
   * - ``prim_ready``
     - out
     - 1
     - core
     - The block takes the record
   * - ``prim_data``
     - in
     - 128
     - core
     - Primitive record
   * - ``rast_req_valid``
     - in
     - 1
     - core
     - A tile is requested
   * - ``rast_req_ready``
     - out
     - 1
     - core
     - The checker takes the request
   * - ``rast_req_tile``
     - in
     - 9
     - core
     - Requested tile, 0 to 383
   * - ``rast_req_last``
     - in
     - 1
     - core
     - Last request for the bank in dispatch
   * - ``rast_disp_valid``
     - out
     - 1
     - core
     - A list entry is forwarded
   * - ``rast_disp_ready``
     - in
     - 1
     - core
     - The rasterizer takes it
   * - ``rast_disp_data``
     - out
     - 64
     - core
     - List entry
   * - ``rast_disp_tile``
     - out
     - 9
     - core
     - Tile of the entry
   * - ``rast_disp_last``
     - out
     - 1
     - core
     - Last entry of this attempt for the tile
   * - ``rast_verdict_valid``
     - out
     - 1
     - core
     - Verdict pulse
   * - ``rast_verdict_code``
     - out
     - 2
     - core
     - Verdict code
   * - ``rast_verdict_tile``
     - out
     - 9
     - core
     - Tile of the verdict
   * - ``rast_frame_avail``
     - out
     - 1
     - core
     - A bank is in dispatch
   * - ``rast_frame_partial``
     - out
     - 1
     - core
     - That bank holds the first part of a frame split by near-full
   * - ``list_wr_valid``
     - out
     - 1
     - core
     - A list write is offered
   * - ``list_wr_ready``
     - in
     - 1
     - core
     - The fabric takes it
   * - ``list_wr_addr``
     - out
     - [31:3]
     - core
     - Address of the 8-byte entry
   * - ``list_wr_data``
     - out
     - 64
     - core
     - List entry
   * - ``list_wr_ack``
     - in
     - 1
     - core
     - Pulse, one for each committed write, in order
   * - ``list_rd_req_valid``
     - out
     - 1
     - core
     - A read burst is requested
   * - ``list_rd_req_ready``
     - in
     - 1
     - core
     - The fabric takes the request
   * - ``list_rd_req_addr``
     - out
     - [31:3]
     - core
     - Address of the burst's first entry
   * - ``list_rd_req_beats``
     - out
     - 5
     - core
     - Beats in the burst, 1 to 16
   * - ``list_rd_rsp_valid``
     - in
     - 1
     - core
     - A read beat is offered
   * - ``list_rd_rsp_ready``
     - out
     - 1
     - core
     - The block takes it
   * - ``list_rd_rsp_data``
     - in
     - 64
     - core
     - List entry
   * - ``list_rd_rsp_last``
     - in
     - 1
     - core
     - Last beat of a burst
   * - ``vt_blank``
     - out
     - 384
     - core
     - Displayed blank mask, bit t for tile t, 1 is blanked
   * - ``vt_error``
     - out
     - 1
     - core
     - A tile has been blanked since the log was last cleared
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - A ring byte is offered
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - A ring byte is sent
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - Ring byte

A data output is not defined while its valid is low.


Streams
=======

A transfer happens on a rising edge of the clock at which valid and ready are both high. A sender
never makes valid depend on ready, and once valid is high it holds valid and data until the
transfer. ``list_wr_ack`` and ``rast_verdict_valid`` are one-cycle pulses with no ready, and you must
take every pulse. A core reset is the one exception to the holding rule, because it lowers every
valid of the block at once (see `Resets at the ports`_).


Primitive link
==============

.. list-table::
   :header-rows: 1

   * - Bits of ``prim_data``
     - Field
   * - 15:0
     - x0
   * - 31:16
     - y0
   * - 47:32
     - x1
   * - 63:48
     - y1
   * - 79:64
     - x2
   * - 95:80
     - y2
   * - 119:96
     - Primitive ID
   * - 127:120
     - Flags, flag 0 (bit 120) marks the last primitive of a frame

Each coordinate is a signed 12.4 fixed-point pixel value, that is a signed 16-bit integer in 1/16
pixel. Vertices may lie outside the screen. The other flags are carried into the list entries and have
no effect on binning.

Every accepted primitive gets a 32-bit sequence number. The first primitive after a flag-0 primitive
gets 0, and so does the first one binned after the drop that follows a core reset. Numbers go on
across a bank switch caused by near-full. A primitive that covers no tile still takes a number and
writes no entry.

``prim_ready`` is low while the core domain is in reset, while ``BIN_EN`` is 0, while no bank can
take primitives, and whenever the input stage has 24 primitives that path A has not finished. It can
fall in any cycle. After a core reset, the first primitives accepted are dropped, up to and including
the next one with flag 0 (see `Registers`_ for ``DROP_COUNT`` and the log).


List write stream
=================

Each covered tile of each binned primitive produces one list write. The entry is written to the
tile's region in the list area of the primitive's bank.

.. list-table::
   :header-rows: 1

   * - Bits of the list entry
     - Field
   * - 63:40
     - Primitive ID
   * - 39:32
     - Flags
   * - 31:0
     - Sequence number

Tile t is column ``t mod 16`` and row ``t / 16`` of the coverage rule in the *Tile binner
specification*, so ``t = 16*row + col``. Entry k (0 to 511) of tile t in bank b is at byte address
``LIST_BASE[b] + t*4096 + k*8``, so ``list_wr_addr = LIST_BASE[b][31:3] + t*512 + k``, a 29-bit sum
that wraps. The bank uses the copy of its list base that it latched at its last clear. A bank's list
area is 384 x 4 KB (0x180000 bytes), and you must place the two areas so that they do not overlap. The
reset values leave 512 KB between them. Entries of one tile are written in the order of their
primitives, and the entry carries no tile index. A tile never holds more than 511 entries.

The write stream is posted. The fabric pulses ``list_wr_ack`` once for each write that it has
committed, in the order of the writes. A bank is handed to dispatch only after every write to it has
been acknowledged, and the fabric must never pulse ``list_wr_ack`` with no write outstanding.


List read stream
================

The checker reads as many entries as the tile's state word counts, in bursts of at most 16 entries,
in order of k from entry 0. How the list is split into bursts is otherwise free. A request gives the address of the burst's first entry, computed as for the writes, and the number of
beats. The fabric returns the beats of every burst in order of address and the bursts in the order of
their requests, with ``list_rd_rsp_last`` on the last beat of each burst. The checker may have more
than one burst outstanding. It lowers ``list_rd_rsp_ready`` when its forward register is full, which
happens when the rasterizer holds ``rast_disp_ready`` low.


Rasterizer interface
====================

Requests
--------

``rast_frame_avail`` is high while a bank is in dispatch. ``rast_frame_partial`` is high with it when
that bank is the first part of a frame that near-full split over two banks. The next bank then holds
the rest of the same frame. ``rast_frame_partial`` is 0 while ``rast_frame_avail`` is low.

``rast_req_ready`` is high in every second cycle while a bank is in dispatch and the checker is idle,
because the block sees a transfer only one cycle after it. The checker is idle from the cycle after a
final verdict in which no beat of that tile is left to forward. The checker takes one request at a
time and takes the next one no earlier than the cycle after the previous request's final verdict.
You may request the tiles of the bank in any order, repeat a tile, and leave tiles out, and a
repeated request is served again. ``rast_req_tile`` must be below 384. You must mark the last request
for the bank with ``rast_req_last``. When it has its final verdict and every list read for it has
returned, the bank leaves dispatch, and a later request waits for the next bank. Do not rely on
``rast_frame_avail`` falling between two banks, because the request marked last is what ends a bank.

Dispatch
--------

For each attempt at tile t, the checker forwards every entry of the tile's list in order, one beat for
each entry, with ``rast_disp_tile = t`` and ``rast_disp_last`` on the final beat. A tile with no
entries, and an attempt that fails on an inconsistent state word, forward no beats.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - ``rast_verdict_code``
     - Verdict
     - Meaning
   * - 0
     - pass
     - The list matches both signatures and the state word is consistent. You may draw the tile.
   * - 1
     - retry
     - The first attempt failed. Discard its beats. The tile is read and forwarded again.
   * - 2
     - blank
     - The second attempt failed. Discard its beats. The tile is blanked and logged.
   * - 3
     -
     - Never sent

The verdict pulse carries ``rast_verdict_tile = t``. It comes at most five cycles after the tile's
last list beat is taken from ``list_rd_rsp``. For a tile with no entries, or an inconsistent state
word, it comes at most five cycles after the state word is read, and within 16 cycles of the request's
acceptance. A pass or a blank is the request's final verdict. After a retry, the first beat of the new
attempt comes after the retry verdict. If you hold ``rast_disp_ready`` low, the verdict can come
before the attempt's last beat has been transferred, so you must keep a tile's beats until both its
verdict and its last beat have arrived.

``rast_disp_valid`` in the cycle of a verdict pulse tells you whether beats of that attempt are still
to come. If it is high, the beats that follow those of earlier attempts, up to and including the next
``rast_disp_last`` among them, belong to the attempt that the verdict judged. If it is low, all of
that attempt's beats have been transferred, and after a retry the next beat is the first of the new
attempt. Counting ``rast_disp_last`` is not enough, because an attempt that fails on its state word
forwards no beats.


Video timing interface
======================

``vt_blank`` changes only at the bank-done event of a complete bank (a bank that is not partial), two
cycles after the final verdict of the request marked last, and all its bits change in the same cycle.
It then holds every tile blanked in any bank of that frame. A core reset sets every bit of
``vt_blank``, and the bits stay set until the first complete bank after the reset has its bank-done
event.

``vt_error`` is set when a tile is blanked. It is cleared by ``CTRL.LOG_CLEAR`` and by a core reset.


Ring
====

Packets
-------

A packet is three bytes on consecutive cycles of ``ring_clk`` with ``ring_in_valid`` high, and
packets are separated by at least one idle cycle. The ring carries one outstanding request at a time.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7:6
     - Type (0 read request, 1 write request, 2 read response, 3 write response)
   * - 0
     - 5
     - Error, in responses only
   * - 0
     - 4:0
     - Node address
   * - 1
     - 7:0
     - Register byte address
   * - 2
     - 7:0
     - Write data, read data in a read response, the written data in a write response, 0 in an
       error response

This node's address is ``NODE_ID = 5'h05``. Packets for other nodes, and every response, are
forwarded unchanged, each byte exactly two ``ring_clk`` cycles after it arrived. A packet for
another node that would touch a response of this node on ``ring_out`` can't keep its slot and is not
forwarded, which only a ring master that breaks the one-outstanding-request rule can cause. A request for this
node is consumed and answered with a response that carries the same node address and register
address. The response is sent as soon as the access is complete and the output is not forwarding
another packet, and it starts within 16 ``ring_clk`` cycles of the request's last byte unless
forwarding delays it. The response to a write is sent after the register has changed in the core
domain.

.. list-table::
   :header-rows: 1

   * - Access
     - Request bytes
     - Response bytes
   * - Write 0x01 to ``CTRL``
     - 0x45 0x00 0x01
     - 0xC5 0x00 0x01
   * - Read ``PARAMS`` with three multipliers
     - 0x05 0x02 0x00
     - 0x85 0x02 0x03
   * - Read an unmapped address
     - 0x05 0x14 0x00
     - 0xA5 0x14 0x00
   * - Write to ``STATUS``
     - 0x45 0x01 0x07
     - 0xE5 0x01 0x00

Errors
------

A response has its error bit set, and the access has no effect, when the address is unmapped, when
the request writes a read-only register, when the core domain is in reset as the request arrives, or
when a core reset occurs while the access is in flight. An error response carries data 0.

A request that arrives while the core domain is in reset is answered in its own slot, two cycles after
it arrived, except at the start of the reset and where a response takes that slot (see `Where
requests meet`_). An access is in flight for at most five ring cycles after its last byte. A core
reset after that leaves the normal response, and the reset then returns a written register to its
reset value.


Registers
=========

The registers are in the core domain and are reset by the core reset only. A ring reset alone leaves
them as they were.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CTRL``
     - RW
     - 0x00
     - [0] ``BIN_EN``, [1] ``LOG_CLEAR``, [7:2] read 0
   * - 0x01
     - ``STATUS``
     - RO
     -
     - [2:0] bank 0 state, [5:3] bank 1 state, [6] ``vt_error``, [7] binning bank
   * - 0x02
     - ``PARAMS``
     - RO
     -
     - [2:0] ``SETUP_MULTIPLIERS``, [7:3] 0
   * - 0x03
     - ``LOG_COUNT``
     - RO
     - 0x00
     - [3:0] entries held (0 to 8), [6:4] 0, [7] overflow
   * - 0x04 to 0x07
     - ``SEED``
     - RW
     - 0xFFFFFFFF
     - Seed of the signatures and checks
   * - 0x08 to 0x0B
     - ``LIST_BASE0``
     - RW
     - 0x00000000
     - Byte address of bank 0's list area, bits [2:0] read 0
   * - 0x0C to 0x0F
     - ``LIST_BASE1``
     - RW
     - 0x00200000
     - Byte address of bank 1's list area, bits [2:0] read 0
   * - 0x10 to 0x13
     - ``DROP_COUNT``
     - RO
     - 0
     - Primitives dropped since the last core reset, saturating
   * - 0x20 to 0x3F
     - ``LOG0`` to ``LOG7``
     - RO
     - 0
     - Log entry i at 0x20 + 4*i

Every other address is unmapped. The bank states are coded as in the specification (0 IDLE, 1 CLEAR,
2 FREE, 3 BIN, 4 DRAIN, 5 CLOSED, 6 DISPATCH). ``STATUS[7]`` gives the bank that bins, or that binned
last. Writing 1 to ``LOG_CLEAR`` clears the log and ``vt_error``, and the bit always reads 0.

``BIN_EN`` holds ``prim_ready`` low while it is 0. After a core reset nothing is cleared until it is
first set, so you can write ``SEED`` and the list bases before any bank latches them. Clearing it
later pauses the primitive link without dropping anything, and the banks go on through dispatch and
clear.

``SEED``, ``LIST_BASE0`` and ``LIST_BASE1`` take effect at each bank's next clear, through the copies
that the bank latches then, and never in the middle of a bank.

Multi-byte registers
--------------------

Multi-byte registers are little-endian. A write to a lower byte goes into a staging register, and the
register changes, all bytes at once, only when its highest byte is written. You must write the bytes
of one register from the lowest to the highest, with no write to another multi-byte register in
between. A read returns the committed value, never the staged bytes. A read of byte 0 takes a snapshot
of the whole register, and the higher bytes are read from that snapshot, so you must read byte 0 first
and the higher bytes of the same register after it, with no read of another multi-byte register in
between. The outcome of interleaving two registers is not specified.

Error log
---------

The log keeps the first eight events since it was last cleared, in order, in ``LOG0`` upwards. A later
event sets the overflow bit and is not kept. A clear sets ``LOG_COUNT``, the overflow bit and
``vt_error`` to 0. An entry at or above ``LOG_COUNT`` reads 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - Code (1 tile blanked, 2 frame lost after a core reset)
   * - 27:24
     - Frame tag of the bank
   * - 23
     - Bank
   * - 22:9
     - 0
   * - 8:0
     - Tile (0 for code 2)

A blank is logged with the bank in dispatch and its frame tag. A lost frame is logged when the
post-reset drop ends, with the binning bank (bank 0) and its frame tag.


Resets at the ports
===================

Each domain's reset is asserted as soon as its pin falls and ends two rising edges of that domain's
clock after the pin rises (three when the pin rises too close to the first edge). The domain samples
its inputs from the next edge on.

.. list-table::
   :header-rows: 1

   * - Ports
     - While the core domain is in reset
   * - ``prim_ready``, ``rast_req_ready``, ``list_rd_rsp_ready``
     - 0
   * - ``list_wr_valid``, ``list_rd_req_valid``, ``rast_disp_valid``, ``rast_verdict_valid``,
       ``rast_frame_avail``, ``rast_frame_partial``, ``vt_error``
     - 0
   * - ``vt_blank``
     - All ones
   * - ``list_wr_ack``, ``list_rd_rsp_*``, ``rast_req_*``, ``rast_disp_ready``, ``prim_valid``,
       ``prim_data``
     - Ignored

While the ring domain is in reset, ``ring_out_valid`` is 0 and ``ring_in_*`` is ignored.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - The same tile one or two cycles apart in one fold, same bank
     - Each update starts from the previous one through the bypass. The stored signature and the
       state word equal those of the same entries applied one at a time in list order, and the tile
       passes. The case arises whenever ``list_wr_ready`` has held path A back and tiles of several
       primitives have queued.
   * - The same tile one or two cycles apart, different banks
     - Each bank's update uses only that bank's word. The new bank's first entry starts from its own
       cleared word, and the old bank's update completes in the old bank. Both banks pass.
   * - A bank switch when the other bank is not FREE
     - ``prim_ready`` stays low until the other bank is FREE. No primitive is lost.
   * - A near-full event and an acceptance in the same cycle, or before the close reaches the input
       stage
     - The primitive keeps the old bank, and all its entries go there. Every primitive's entries are in
       one bank, the sequence numbers go on in the next bank, and no count passes 511. The exact
       primitive at which the switch happens is free within the near-full latency.
   * - A near-full event among the last primitives of a frame
     - The bank closes once. If the frame's flag-0 primitive was accepted into it before the close
       took effect, the bank is complete. Otherwise it is partial, and the flag-0 primitive ends the
       frame in the next bank.
   * - The clear of a bank against its last check and that check's retry
     - The bank stays in dispatch, and ``rast_frame_avail`` stays high, until the request marked last
       has its final verdict (pass or blank) and all of its list reads have returned. The retry reads
       the same words as the first attempt.
   * - A request after the request marked last
     - It waits, with ``rast_req_ready`` low, until the next bank is in dispatch, and it is served from
       that bank.
   * - A ring write against a value in use
     - A bank uses the value of ``SEED`` and its list base that it latched at the start of its sweep.
       A write whose highest byte reaches the core domain in the same cycle as the start of the sweep
       is latched at the next sweep. Because the crossing takes a few core cycles, you must treat the
       order as free. The bank then uses either the whole old value or the whole new one, never a mix.
   * - A second ring request for this node while one is in progress
     - A request is in progress from its first byte until the second byte of its response. The
       second request has no effect. It is answered with an error response in its own slot, two
       cycles after it arrived, unless the first response takes that slot, which happens when its
       first byte arrives in the cycle before the first response or with that response's first or
       second byte. Its error response then follows the first response after at least one idle
       cycle, three cycles after its own last byte or, if the output is busy then, as soon as it is
       free. The first request is completed and answered normally.
   * - A ring request against the start or end of a core reset
     - A request that meets the start is answered with an error and has no effect. One whose first
       byte arrives within one ring cycle after ``rst_n`` falls is taken as an access and answered as
       one in flight at the reset. One that arrives within four ring cycles after ``rst_n`` rises is
       answered either with an error and no effect or normally, and the error bit tells you which.
   * - A core reset in mid-transfer
     - Every valid and ready of the core domain falls at once, and a transfer in progress is
       abandoned. A tile whose forwarding is cut ends without ``rast_disp_last`` or a verdict, and you
       must discard its beats. The fabric is reset with the block and drops what it owes. The
       geometry stage and the rasterizer keep their offers, which are taken under the rules above once
       the block can take them.
   * - A ring reset in mid-transfer
     - A packet cut on ``ring_in`` or ``ring_out`` is lost. An access in flight gets no response, and a
       write that had already reached the core domain takes effect. Binning, dispatch and the
       registers are not affected.
   * - An access in the first cycle after a core reset
     - A ring request is served with the registers at their reset values, or answered with an error as
       above. A primitive or a request is not taken then, because ``BIN_EN`` is 0 and no bank is in
       dispatch.
   * - An access in the first cycle after a ring reset
     - A packet whose first byte arrives in the first cycle in which the ring domain samples its
       inputs is received, forwarded or answered normally. A packet that began before that cycle is
       ignored as a whole and not forwarded.
   * - ``list_wr_ack`` and read beats across a core reset
     - None arrives after the reset, because the fabric's end of both streams is reset by the same
       ``rst_n``. One that arrives while the core domain is in reset is ignored.
   * - ``LOG_CLEAR`` and a new log event in the same cycle
     - The clear acts first, so the event becomes ``LOG0``, ``LOG_COUNT`` reads 1 and ``vt_error``
       stays set when the event is a blank.
   * - A multi-byte read while the register changes
     - The snapshot taken at byte 0 is returned whole, so the bytes always belong to one value.
   * - The clear sweep of one bank while the other bank bins or is dispatched
     - They use different macros and never meet.
