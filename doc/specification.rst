=========================
Tile binner specification
=========================

The tile binner sorts the triangles of one 1024x768 cockpit display into 384 tiles of 64x32 pixels
and writes a list of entries for every tile. It hands a tile's list to the rasterizer only after
checking it against two signatures that two diverse binning paths built from the same triangles. A
tile whose list still fails after one retry is blanked on the display and logged. The block is
hardened flat on sky130 (sky130_fd_sc_hd) as the single level ``tile_binner``, with six
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, and runs at 81.25 MHz.

What you see at the ports and registers, with every format and protocol, is specified in
the *Tile binner interface*. The requirements on the chip around the block are in the *Tile binner integration notes*.
The specification's limits are kept with the sign-off configuration of the level.


Function
========

Binning
-------

Primitives arrive from the geometry stage on the primitive link. The input stage gives every
accepted primitive a sequence number, tags it with the bank that is binning, and passes it to both
paths in the same cycle. Each path has its own setup unit, which computes the edge coefficients with
``SETUP_MULTIPLIERS`` pipelined 17x17 signed multipliers, and its own walker. Path A's walker tests
each edge at the tile corner that maximizes it. Path B's walker tests each edge at the tile center
plus a half-extent offset. The two are one rule written two ways, so both paths must give exactly
the same tiles in the same order.

Each path folds the list entry of every covered tile into that tile's 32-bit signature, which it
keeps in its own macro. Path A's covered tiles also go to the list writer, which appends the entry to
the tile's region in the memory fabric and updates the tile's count and pointer.

Checking
--------

Once a bank has closed and drained, the rasterizer requests its tiles in any order. For each
request the dispatch checker reads the tile's count and pointer word and both stored signatures,
reads the list back from the fabric, forwards every entry to the rasterizer and folds it into a check
signature. The tile passes when the check signature equals both stored signatures and the state word
is consistent. The first failure is answered with a retry, and the second blanks the tile.

Coverage rule
-------------

Coordinates are in 1/16 pixel, and the vertices (Xi, Yi) are signed 16-bit values. Both walkers
implement the following rule, each in its own form.

1. The box is ``col0 = max(0, minX >>> 10)``, ``col1 = min(15, maxX >>> 10)``,
   ``row0 = max(0, minY >>> 9)`` and ``row1 = min(23, maxY >>> 9)``, with arithmetic shifts. It is
   empty when ``col0 > col1`` or ``row0 > row1``.
2. The vertices are moved to the box origin as ``X'i = Xi - col0*1024`` and ``Y'i = Yi - row0*512``
   (17-bit signed).
3. For edge i, with j = (i + 1) mod 3, ``A = Y'i - Y'j``, ``B = X'j - X'i`` and
   ``C = X'i*Y'j - X'j*Y'i``. The two products of each C are the six 17x17 signed products
   of the setup.
4. Twice the signed area is ``S = C0 + C1 + C2``. If S is negative, every A, B and C is negated. If S
   is zero, the primitive covers no tile, but it still takes a sequence number.
5. Tile (col, row) of the box is covered when, for every edge,
   ``C + A*dx + B*dy + max(A,0)*1024 + max(B,0)*512 >= 0``, with ``dx = (col - col0)*1024`` and
   ``dy = (row - row0)*512``. The corner walker evaluates the edge function at the maximizing
   corner. The center walker evaluates it at ``(dx + 512, dy + 256)`` and adds
   ``abs(A)*512 + abs(B)*256``.
6. The tiles of one primitive are taken in row-major order, row0 to row1 and col0 to col1 within a
   row.

The edge function fits in 40 bits signed, and no intermediate value may overflow. Tile (col, row)
spans the closed rectangle from ``col*1024`` to ``col*1024 + 1024`` in X and from ``row*512`` to
``row*512 + 512`` in Y, so the test is conservative, and a tile that only touches a triangle's edge
is covered. Tiles outside the screen are never binned.

Signature fold
--------------

The fold is CRC-32C with polynomial 0x1EDC6F41, most significant bit first, with no reflection and no
final inversion. Each step takes one 64-bit entry ``e`` into the state ``s``, as if bit by bit from
bit 63 down to bit 0:

.. code-block:: text

   fb = s[31] ^ e[i]
   s  = (s << 1) ^ (fb ? 0x1EDC6F41 : 0)

The hardware does the whole step in one clock as a parallel signature register that takes 64 new
bits at once (reference document "Design of low-power test generators and signature analysers in
self-testing digital circuits", section 3 and section 4.4). You can check a model against these
vectors.

.. list-table::
   :header-rows: 1

   * - State before
     - Entry
     - State after
   * - 0xFFFFFFFF
     - 0x1234560100000007
     - 0x7A8D4902
   * - 0x00000000
     - 0x1234560100000007
     - 0xD43FA2CC
   * - 0x7A8D4902
     - 0x1234560100000008
     - 0xC1DCEDC5

The next state is the XOR of a state term, which depends only on the old state, and an entry term,
which depends only on the entry. The worst state bit has 21 terms. The entry term is computed one
stage early, so the loop through the macro holds only the state term and one more input, and its
XOR trees are five XOR2 levels deep. The trees are ordered for low switching activity as the same
reference document describes.


Pipeline
========

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``tbin_prim_in``
     - Skid register, sequence numbering, bank tag, broadcast to both paths, ``prim_ready``
   * - Setup, one for each path
     - ``tbin_setup``
     - Edge coefficients, tile box, winding correction
   * - Corner walker
     - ``tbin_walk_corner``
     - Path A, tests a horizontal pair of tiles each cycle and queues the covered ones
   * - Center walker
     - ``tbin_walk_center``
     - Path B, the same walk with the center test
   * - Signature fold, one for each path
     - ``tbin_sig_fold``
     - Read-modify-write of the tile's signature with the same-tile bypass, and the clear sweep
   * - List writer
     - ``tbin_list_writer``
     - Read-modify-write of the tile's state word, list writes, outstanding writes, near-full
   * - Bank control
     - ``tbin_bank_ctrl``
     - Bank states, the copies of seed, list base and frame tag, dispatch order
   * - Dispatch checker
     - ``tbin_checker``
     - Requests, list reads, forwarding, check signature, verdicts
   * - Blank mask and log
     - ``tbin_mask_log``
     - Accumulating and displayed masks, error log, ``vt_error``
   * - Ring node and configuration
     - ``tbin_ring``
     - Ring node in the ring domain, registers, crossings into the core domain

Each setup unit needs ceil(6 / ``SETUP_MULTIPLIERS``) cycles for a primitive. The walkers test two
tiles a cycle and queue only covered tiles, so the tiles of the box that a triangle misses cost no
fold cycles in the common case. The per-path units keep their own hierarchy through synthesis, so that
logic common to the two paths (the setup products, above all) is never shared between them.

Fold stages
-----------

Every entry in a fold carries its bank with its tile, and the fold has three stages.

R
   The tile index goes to the read port (port 1) of the entry's bank. The macro samples it on the
   rising edge and drives the read data after the following falling edge.
F
   The read data of the entry's bank passes one AND-OR gate at the read pins, which gives zero for
   an entry that takes the bypass, and then one XOR tree for each state bit. The tree has one more
   leaf, formed from registers alone, which holds the entry term and the state term of the chosen
   bypass register. The result is captured in the write register.
W
   The write register drives the write port (port 0) of the same bank's macro. The word being
   written is also held for one more cycle in the older-write register, because the macro takes a
   cycle to store it.

The bypass compares bank and tile of the entry in F with those of the write register and of the
older-write register. The write register wins when both match, then the older-write register, and
otherwise the read data is used. An entry of one bank therefore never takes a value of the other
bank, and two updates of one tile in consecutive cycles never use a stale word. Note that the read
of a word that the macro writes at the same edge returns an unknown value, and the bypass never uses
that value.

The clear sweep writes the seed copy into words 0 to 383 of a bank's signature macro, one word a
cycle, from the 9-bit register ``clear_tile``. The seed select sits at the macro's write-data input,
outside the loop. A sweep never meets a fold write, because a bank is cleared only after all its
entries have left W.

The list writer runs the same three stages on the list-state word. In F it adds one to the count
and to the pointer, and it issues the list write to the bank's list base plus the old pointer. That
29-bit sum is formed in an address stage after W, as two 9-bit sums whose carries are added in the
next cycle, before the write joins the output queue.


Memories
========

.. list-table::
   :header-rows: 1

   * - Macro
     - Bank 0
     - Bank 1
     - Word at address t (tiles 0 to 383)
   * - Path A signatures
     - ``u_sig_a0``
     - ``u_sig_a1``
     - 32-bit CRC state
   * - Path B signatures
     - ``u_sig_b0``
     - ``u_sig_b1``
     - 32-bit CRC state
   * - List state
     - ``u_list0``
     - ``u_list1``
     - [31:28] frame tag, [27:10] pointer, [9:0] count

Each macro is a ``tbin_sram_512x32`` wrapper around one ``sky130_sram_2kbyte_1rw1r_32x512_8`` named
``u_sram``. Port 0 is used only for writes, with every mask bit set, and port 1 only for reads. Port 1
of a bank serves the fold or list writer while the bank bins and the checker while it is in dispatch.
Words 384 to 511 are never written or read.

A cleared signature word holds the bank's seed copy. A cleared state word holds count 0, pointer
``t*512`` and the bank's frame tag. The state word is consistent when the count is at most 512, the
pointer equals ``t*512`` plus the count (18 bits), and the tag equals the bank's frame tag. The frame
tag is a 4-bit core counter that steps at the start of every clear sweep of either bank, and the bank
keeps the new value with its seed and list-base copies. The counter is 0 after a core reset, so bank
0's first sweep gives it tag 1.


Banks
=====

The two frame buffers (banks) are used in turn. Each holds its own signatures and list state, and
each owns a list area in the fabric. One bank bins while the other is checked and dispatched.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - The bank
     - Leaves when
   * - 0
     - IDLE
     - has not been cleared since the core reset
     - ``BIN_EN`` is set, to CLEAR (both banks in the same cycle)
   * - 1
     - CLEAR
     - waits for the sweep engine, then is swept in all three of its macros (one sweep at a time,
       bank 0 first when both wait)
     - 384 words of each macro are written, to FREE
   * - 2
     - FREE
     - is cleared and waits
     - the input stage needs a bank, to BIN
   * - 3
     - BIN
     - takes accepted primitives
     - a flag-0 primitive is accepted or a near-full event occurs, to DRAIN
   * - 4
     - DRAIN
     - is closed and still has work in flight
     - no primitive of the bank is unfinished in either walker, no entry of the bank is in either
       fold or in the list writer, and every list write to it is acknowledged, to CLOSED
   * - 5
     - CLOSED
     - is drained and waits for dispatch
     - no bank is in DISPATCH and it closed first, to DISPATCH
   * - 6
     - DISPATCH
     - serves rasterizer requests
     - the request marked last has its final verdict and every list read of it has returned, to
       CLEAR

Each state moves on within two cycles of its condition.

The DRAIN counts are kept for each bank, so the hand-off never waits for the other bank's traffic.
At the start of its sweep a bank latches its own copies of ``SEED``, its list base and the new frame
tag, and its folds, list writer and checks use only those copies. A register written in mid-frame
therefore takes effect at the next clear and never splits a bank.

The bank is cleared only after the final verdict of the last request and the return of all its list
reads, because the sweep would otherwise overwrite words that the last check or its retry still
reads.

Closing and partial frames
--------------------------

A bank closes after the primitive with flag 0 is accepted or on a near-full event. The next primitive
goes to the other bank, which must be FREE, and ``prim_ready`` stays low until it is. Because
``prim_ready`` is registered and the input stage sees a transfer a cycle late, the link can still
transfer at most two primitives after the flag-0 primitive. They wait in the skid register and are
accepted into the other bank when it is FREE. Sequence numbers go on across a bank switch caused by
near-full, because the frame goes on. Whether a closed bank is a partial frame is decided when it
reaches CLOSED. It is partial only if no flag-0 primitive was accepted into it. A bank that a
near-full event closes after the frame's flag-0 primitive has already been accepted into it is
therefore complete.

Near-full guard
---------------

The list writer raises a near-full event when it updates any tile's count to ``512 - GUARD`` or more,
with ``GUARD = 32``. The first count to reach the threshold is exactly 480, and 31 entries are left
before a region of 512 entries would overflow. They cover the entries that can still reach the tile.

.. list-table::
   :header-rows: 1

   * - Entries that can still reach the tile
     - At most
   * - Primitives accepted but not yet finished by path A's walker (the input stage admits no more)
     - 24
   * - Entries behind the triggering one in the list writer's R and F stages
     - 2
   * - Primitives accepted while the close travels from the count update to the input stage (the
       ``near_full`` register, bank control's state and the one acceptance that races the close)
     - 5
   * - Total, so the count never passes 511
     - 31

A primitive adds at most one entry to a tile. The RTL must therefore hold at most two entries between
path A's walker and the list writer's W stage, and the near-full latency must stay within five
cycles. A primitive accepted in that window keeps the old bank, so all of a primitive's entries are
in one bank.


Dispatch and verdicts
=====================

The checker serves one request at a time for tiles of the bank in DISPATCH. It reads the state word
and both signatures through port 1 of that bank's macros. These reads cross the inner corner of the
L, so they pass through registered stages at both ends. An inconsistent state word fails the attempt
without list reads. Otherwise the checker reads the list in bursts, forwards every beat, and folds
every beat into a check signature that starts from the bank's seed copy. The seed multiplexer of the
check is next to the 9-bit register ``check_tile``.

A failed attempt is retried once, with the three words and the whole list read and forwarded again.
A second failure blanks the tile. Its bit is set in the accumulating blank mask, an error-log entry is
written and ``vt_error`` is set. The verdict codes, their timing and the forwarding rules are in
the *Tile binner interface*.

Blank mask and error log
------------------------

Blanked tiles accumulate over all banks of a frame, so a frame that near-full split over two banks
keeps the blanks of its first part. When a bank leaves DISPATCH (its bank-done event) and is not
partial, the displayed mask ``vt_blank`` takes the accumulating mask, this bank's blanks included, and
the accumulating mask is emptied. After a partial bank nothing is displayed, and the accumulating
mask keeps its bits for the rest of the frame.

The error log keeps the first eight events since it was last cleared and sets an overflow bit for
later ones. Its entry format is given with the register map.


Resets
======

Each clock domain has its own reset, asserted asynchronously and released through a two-stage
synchronizer (``tbin_reset_sync``) in that domain. In ``scan_mode`` the synchronizer output follows
the reset pin. While a domain is in reset, none of its ports accepts a transfer.

The core reset also clears two registers of the ring node on the ring clock: the request toggle and
the registered launch that toggles it. The ring reset clears the registered launch too. A launch taken
while the ring side still sees the core reset is therefore dropped, and the access, which the ring
side answers with an error, has no effect. The ring side reads the toggle back through ``tbin_sync``,
and the registered launch is the only register of the ring reset that feeds it, so either reset can
withhold an access or its answer but never cause one. The core reset's clear of the registered launch
is released on the ring clock's launching edge itself, so its removal check at ``u_ring.launch_pulse``
is what keeps a reset that ends within that ring cycle from toggling the request.

``make reset-crossings`` traces the asynchronous reset of every register to the reset pins that
assert it, through reset synchronizers and through an AND of active-low resets, and fails on any other
logic in a reset net. A register that both resets clear belongs to both. The check lists every
register that carries a reset into a register on the same clock that this reset does not clear, and
fails on one that ``scripts/reset_crossings_allowed.txt`` does not give with its reason.

Core reset alone
----------------

A core reset returns every core register to its reset value. Both banks become IDLE, the
configuration registers take their reset values, the log is emptied, ``DROP_COUNT`` is cleared, every
bit of ``vt_blank`` is set and ``vt_error`` is cleared. The ring node goes on forwarding packets. A
ring access to this block that is in flight, or that arrives during the reset, is answered with an
error response. An access is in flight for at most five ring cycles after its last byte, so a reset
that starts later leaves its normal response.

After the reset, ``prim_ready`` stays low until the ring sets ``BIN_EN``. Bank 0 and then bank 1 are
cleared, and ``prim_ready`` rises when bank 0 is binning. The input stage then accepts and drops
primitives up to and including the next one with flag 0. Each dropped primitive is counted in
``DROP_COUNT``, and a "frame lost" entry is logged when the flag-0 primitive is dropped. Binning then
starts at a frame boundary with sequence number 0, so the sequence numbers match the geometry
stage's parameter buffer again. If the reset fell between two frames, the whole next frame is
dropped.

``vt_blank`` stays all ones until the first complete bank after the reset has its bank-done event.
The fabric's end of both list streams is reset by the same ``rst_n``, so no acknowledgement or read
beat that was owed before the reset arrives after it.

Ring reset alone
----------------

A ring reset clears the ring node and holds ``ring_out_valid`` low. The configuration registers, the
log and all binning and dispatch go on unchanged, because they are in the core domain. A packet cut by
the reset is lost, and an access in flight gets no response. The first access after the reset is
served normally.


Configuration and log registers
===============================

The registers are reached over the byte-wide ring on the ring clock and live in the core domain.
They hold the binning enable, the log clear, the seed, the two list bases, the status of both banks,
the drop count and the eight log entries. The register map, the access rules for multi-byte
registers and the log entry format are in the *Tile binner interface*.


Sizes and margins
=================

Cell count
----------

The working estimates at three setup multipliers a path are given below.

.. list-table::
   :header-rows: 1

   * - Units
     - Cells (estimate)
   * - Path A (setup, corner walker, fold)
     - 7,000
   * - Path B (setup, center walker, fold)
     - 7,000
   * - List writer
     - 2,000
   * - Checker with the masks and the log
     - 4,000
   * - Input stage and ring node
     - 1,500
   * - Total
     - 21,500

The requirements estimate about 35,000 cells. The first synthesis counts the cells, and
``SETUP_MULTIPLIERS`` is then set within 2 to 6 to come nearest that estimate. If the count is still
off with the parameter set, the planned size is corrected here, and no logic is added or removed to
reach a size. Spare cells are not part of the synthesized count. The specification's limit of 70,000
cells is a ceiling against a runaway netlist, because synthesis settings alone move the count by
half. The synthesized cell count is given in the run record of the first synthesis.

The count came out above the estimate at the lowest multiplier count. The first synthesis (RTL of
ef45567) gave 38,779 logic cells at 3 multipliers and 36,826 at 2, so ``SETUP_MULTIPLIERS`` is 2. The
timing changes of 617b555 (prefix adders, stage registers, output skids) raised this to 38,407 logic
cells and 41,384 in all. The planned size of the block is therefore corrected to about 38,500 logic
cells, 10% over the requirements' estimate, with the function unchanged.

Binning rate
------------

A setup needs six products for a primitive. With M setup multipliers a path, a primitive that touches
one tile takes ceil(6/M) cycles, and one that touches two tiles takes max(2, 6/M) cycles, because the
fold takes one tile a cycle. Both hold with ``list_wr_ready`` high and prompt acknowledgements.

.. list-table::
   :header-rows: 1

   * - M
     - One-tile primitive, cycles
     - Two-tile primitive, cycles
   * - 2
     - 3
     - 3
   * - 3 (planned)
     - 2
     - 2
   * - 4
     - 2
     - 2
   * - 5
     - 2
     - 2
   * - 6
     - 1
     - 2

With ``list_wr_ready`` high and prompt acknowledgements, a primitive that finds both paths empty
makes its last list write at most 17 + ceil(6/M) cycles after its transfer on the primitive link (20
at M = 2), plus one cycle for each pair of tiles that the corner walker tests and one more for each
pair whose two tiles are both covered. The walker tests ceil(w/2) pairs in each row of a box w tiles
wide, so the added cycles never exceed the number of tiles in the box.

The measured rates are given in the run record of the first workload run.

Macro area
----------

Each macro is 683.1 x 416.54 um, or 284,538 um2, so the six macros take 1,707,231 um2 (1.71 mm2).

Outline
-------

Utilization is standard cells, spares, taps and macros over the area of the L, and its target is
46%. The working figure for placed standard cells with spares and taps is about 0.6 mm2 (about 17 um2
a cell at the estimated count). The L therefore has about (1.71 + 0.6) / 0.46 = 5.02 mm2. The notch
takes 0.4 x 0.5 = 20% of the bounding box, which has an aspect ratio of 2:1, so a box of height H
has 0.8 x 2H x H = 5.02 mm2 of L, and H = 1.77 mm. Rounded up, the bounding box is 3.55 mm by 1.78
mm, and the notch is 1.42 mm wide and 0.89 mm high. The outline is fixed from the measured cell area
at RTL freeze, and the measured area and outline are given in the run record of that floorplan.

Fold-loop timing
----------------

The fold loop runs from the macro's read data through the XOR trees and the select into the write
register, and it is the critical path of the block. The macros have typical views only. The kit's
cells are 1.5 to 2.1 times slower at ss than at tt, so the SDC derates the macros' arcs and setup
checks late by 2.1 at the slow corner and by 1.10 at the others. This puts the read data 1.11 ns
after the falling edge (0.529 ns typical) and the macros' setup time at 0.216 ns (0.103 ns typical).
Their hold checks stay at the typical value of -0.056 ns at every corner. A slower corner only makes
a negative hold more negative, and a macro twice as fast at ff would move it by 0.028 ns toward zero,
far less than the holds into the macros keep at ff. The clock's high time may be up to 55% of
the period, so the falling edge can come 0.615 ns after mid-period, and the SDC adds this to the
setup uncertainty of every path from a falling edge to the next rising edge.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 12.307
   * - Falling edge at mid-period
     - 6.154
   * - Read arc, derated (estimate)
     - 1.111
   * - Late falling edge at 55% high time
     - 0.615
   * - Setup of the write register (scan flop, ss)
     - 0.460
   * - Setup uncertainty
     - 0.350
   * - Left for logic and wires
     - 3.617
   * - Left after the 5% late derate
     - 3.44

The 3.4 ns must hold one AND-OR gate at the read pins, five XOR2 levels and the wires, before clock
skew between the macro and the write register. The XOR trees must therefore sit at the read port,
and the bypass must reach them only as their early leaf. The list-state loop has the same budget
for its two increments and its select. These figures rest on the typical-only macro view and are
estimates. The placed timing of both loops at ss is given in the run record of the first
placement.

Every port is registered at the boundary, with no logic between the pin and its flip-flop beyond a
buffer. The ready inputs of the three output streams (``list_wr_ready``, ``list_rd_req_ready`` and
``rast_disp_ready``) are the exception. Each drives the load enable of its output register through
one gate, because the beat that follows a transfer must be chosen at the edge of that transfer. The
beat behind it waits in a skid register, so no other logic sees the pin. The multipliers are
pipelined in two stages. Crossings between the ring and core domains are bounded by one core
period.


Floorplan
=========

The outline is an L whose upper-right notch (40% of the width, 50% of the height) belongs to the video
timing and palette block. The notch has no rows and no power straps, and it carries routing blockages
on every layer.

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
   * - Upper-left arm, west end
     - Path A's signature stack (``u_sig_a0``, ``u_sig_a1``), about x 0.04 to 0.72 mm
   * - Upper-left arm, next to it
     - Path B's signature stack (``u_sig_b0``, ``u_sig_b1``), about x 0.80 to 1.48 mm
   * - Below the stacks
     - Setup units and walkers, input stage near the west pins
   * - South edge
     - ``u_list0`` and ``u_list1`` side by side in R0, about x 1.55 to 3.0 mm, with the list writer
       above them
   * - Lower-right arm
     - Checker, between the east pins, the list read pins and the notch
   * - Along the notch edges
     - Blank-mask registers

Each stack stands near the top edge, with the lower macro in R0 and the upper one in MX, so both
read ports face a horizontal channel between them. The channel is 100 um tall, which leaves 80 um
of rows inside the macros' halos, or 55,300 um2, where the placer puts the fold's bank select and
the first levels of its trees. Every macro read output has its own buffer at the pin, so the macro
drives one short wire and the buffer drives the fold trees. A fence that held each whole fold unit
(about 1,900 cells) in its channel was tried and left out, because the unit's other nets then
crowded the channel's two mouths (run ``place_fence``). The macro's supply pins are met4 stripes along its two short sides, so a macro must
never be rotated, because only R0 and MX let the horizontal met5 straps cross those stripes. A stack
is two macro heights (0.83 mm) plus its channels, about 0.95 mm, so it reaches about 0.06 mm below the
arm into the bottom band. The list-state macros face their read ports up to the list writer. The
checker's reads of the signature macros cross the inner corner through registered stages at both
ends.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Length available
   * - West, below the signature stacks
     - ``prim_``, ``ring_``, clocks, resets, scan
     - 170
     - about 0.8 mm
   * - South
     - ``list_wr_`` west of the list-state macros, ``list_rd_`` east of them
     - 199
     - about 1.5 mm and 0.55 mm
   * - East, below the notch
     - ``rast_``
     - 102
     - 0.89 mm
   * - Notch edges
     - ``vt_``
     - 385
     - 2.31 mm
   * - Top
     - none
     - 0
     -

The tightest edge is the west edge, at about 4.7 um a pin.

The core stands 10 um inside the die edge. A macro's write port (``din0``, ``addr0``, ``wmask0``,
``csb0`` and ``web0``, 47 pins along 683 um) and its ``clk0`` face the core edge for the upper
signature macros, the list-state macros and path A's stack. Every macro input must stay within
0.5 ns of transition, which is the macro view's own default limit, because its Liberty tables stop
at 0.04 ns and any slower edge is an extrapolation. Its drivers therefore stand in rows next to the
pins. Each macro is placed 30 um inside the core edge that it faces, which leaves its 10 um halo
and a band of about 20 um of rows (seven rows, wide enough for taps) between the macro and the
core edge. The outline does not change, because the band takes the place of the 40 um edge channel
that the first routed design kept free.

Power grid
----------

The grid uses met1 rails, met4 vertical straps and met5 horizontal straps. The met5 straps cross every
macro to reach its ``vccd1`` and ``vssd1`` pins, and they are the block's supply pins. For the drop
analysis the grid is fed only where its straps meet the outer edges of the L, as the chip's ring does.
The static drop limit is 3% of the supply on each rail, with 5 mW in each active macro (estimate). The
measured drop is given in the run record of the first routed run.

Spare islands
-------------

Spare islands are placed after global placement on a 100 um grid, one in every 100 x 100 um window
that holds rows, and they are fixed before the clock tree is built. No later clock, hold or repair
buffer can then land in a window without an island, and no legalization moves an island out of its
window. A row segment shorter than 10 um in a window without an island is blocked. Each island has a NAND2, a NOR2, an XOR2, a MUX2, an inverter, a buffer
and a flip-flop, 55 um2 at drive strength 1. The L less the macros leaves about 330 whole windows, and the
partial ones along the macros and edges bring the count of windows with rows to about 450. The
islands then take about 25,000 um2, or about 3.5% of the standard-cell area, against the required 2%. Gate and buffer
inputs are tied, outputs are left open, and these cells carry ``dont_touch``. The spare flip-flop is
a plain flop whose clock pin is a sink of the core clock tree and whose data input is tied. It has
no ``dont_touch``, because the tree builder stops on a ``dont_touch`` flop, and it joins no scan
chain.

Extra islands of XOR2 cells serve the A1 changes. Each stands at the centre of the cells that such a
gate feeds, because the gate's output has drive strength 1 and must drive a short net, while the long
wire, if any, stays on an input whose driver already exists. The islands are:

- 12 XOR2 at each fold's sweep selects, the cells of the fold on the low nine bits of ``clear_seed``
  (traced through buffers);
- 20 XOR2 at the check signature's low nine registers, beside which the start value's select gates
  stand (two gates a bit, one for each bank's seed copy);
- 12 XOR2 at the ``near_full`` register of the list writer.

Until the release run ``rel5`` the islands stood next to the tile counters (``clear_tile`` of both
folds, ``check_tile``). The sweep selects were then 100 to 150 um away and the check signature's 1.85 mm
away, and A1's gate outputs and tile-index nets broke the slew limit by up to 1.0 ns (``signoff_a1_rel5``).
The spare count and area are given in the run record of the placement that inserts them.

Antennas
--------

Each metal layer's side area (its perimeter times the technology LEF's thickness) over the gate area
that it reaches must stay within the technology LEF's ratio for the diffusion joined to it. The
ratio is taken layer by layer, on what joins the gate at that layer or below, so a driver or diode
reached only through a higher layer does not count for the layers beneath. With no diffusion the
limit is 400. With a driver's 0.43 um2 it is about 2,770, which a flop's data input (0.126 um2)
reaches with about 220 um of met3 or met4 and 145 um of met5.

Two of the kit's views misstate the check's inputs. The diode's LEF gives its pin a gate area of
0.4347 um2 besides its diffusion, so ``check_antennas`` counts each diode as a gate and divides the
ratio by it. The SRAM's LEF gives its inputs no gate area, so nets into the macros go unchecked.
The antenna stage therefore takes the gate area off the diode's pin and gives each macro input
0.06 um2, from a run-time copy of the macro's LEF, in the design database, where sign-off's antenna
check reads both. The metal and gates inside the macros are not seen there.

Global routing, detailed routing and the routed repair passes repair antennas with diodes, on the
kit's diode model and the macro copy's gate areas. On the corrected diode model the global-route
repair of B0 puts down 9,931 diodes, against 5,198, and leaves 17 nets over, and with jumpers allowed
it overflows (trials ``b0_grt_diode`` and ``b0_grt_jumper``). The antenna stage
``8_ant``, after the final targeted ECO, repairs on the corrected models. A signal input over the
limit gets a buffer beside it whose input gate area is the pin's times its excess over 70% of the
limit, so that the long run ends at the buffer and the stub to the pin is short. A macro input's
buffer stands just outside the macro's keep-out. A clock buffer at the end of a long tree net takes
a larger clock buffer of the same kind instead. An input within 0.4 ns of a setup miss at ss gets no
buffer. What is still over then gets diodes, and a run on a layer that no diffusion joins yet moves
two layers up. The stage routes again every net of a cell that it changed, and those routes can
break the rule on a few nets that were within it, so a second pass, ``8_ant2``, repairs the first
pass's routes in the same way.


Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - SDC name
     - Functional mode
     - Scan shift
     - Uncertainty, hold and setup
   * - Core
     - ``clk``
     - ``core_clk``
     - 12.307 ns (81.25 MHz)
     - 40 ns
     - 0.05 ns, 0.35 ns
   * - Ring
     - ``ring_clk``
     - ``ring_clk``
     - 50 ns (20 MHz)
     - 40 ns
     - 1.5 ns, 1.5 ns

The two clocks are asynchronous. The modes are ``func`` and ``shift``, and in ``shift`` the tester
drives both clock ports at 25 MHz with ``scan_mode`` and ``scan_en`` at 1. Crossings use request and
acknowledge toggles through ``tbin_sync`` with the data held stable by the sender. Clock gates,
synchronizers and SRAMs are instantiated only through their wrappers (``tbin_clock_gate``,
``tbin_sync``, ``tbin_reset_sync`` and ``tbin_sram_512x32``). Scan chains are stitched after
placement.

In ``shift`` the rising edges of ``clk`` and ``ring_clk`` may reach the block's pins up to 1.5 ns
apart, and either may lead. The tester drives both from one source, but the chip brings them through
trees of its own, so the block takes the ring clock's uncertainty as the bound. The shift
constraints time every crossing with it, for setup and hold in both directions. A scan chain that
changes clock, or that ends in the ring domain, passes through a lockup latch, which gives the next
stage or the scan output half a period of hold.

The functional crossings capture nothing in ``shift``, because every register loads its scan input
while ``scan_en`` is 1, so their D and clock-gate enable pins are taken off the hold check in that
mode. Repairing them for the bound would not fit. Hold on the ring-to-core crossings needs up to
1.4 ns of delay at ff, about 4 ns at ss, and in a trial build the tree stage's shift hold repair
broke their functional bound of one core period by 0.42 ns at ss while 1.04 ns of hold was still
missing. A capture cycle must therefore pulse one of the two clocks at a time, as the *Tile binner
integration notes* require.

Clock trees
-----------

The core clock enters at the west edge through one 16x clock buffer next to ``clk``, which drives
the trunk to the root of an H-tree of 16x clock buffers over the L, about nine buffers deep. Each
clock gate hangs on the tree net whose arrival lets its registers meet the others, through a buffer
beside it where that net's driver is over 200 um away, and then on a net earlier by the buffer's
delay. In ``rel7`` two gates hung on a trunk wire 790 um long without one came to 207 ps of slew at
tt, and in a trial a buffer added after the gate was placed left its branch 0.74 ns late. The branch that
serves the east end of the bottom arm, where few registers stand over a wide area, hangs 0.3 ns
higher on a buffer of its own. A register left on a branch net, or far from its leaf buffer, gets a
buffer of its own. A leaf buffer with a clock pin more than 120 um away then moves to the median
point of its pins, with the tree builder's dummy loads on its net, and a clock pin still more than
200 um from its driver gets a buffer beside it. The tree stage estimates clock wires on met3, while leaf
nets route on met1 and met2 at five times the resistance, so a long leaf wire has a far larger slew
than the stage sees. In ``rel7`` the mask log's gated leaf buffers stood 360 to 410 um from their
registers, whose clock slew came to 147.5 ps at tt against the 150 ps limit. A clock gate or leaf
buffer whose registers still come more than 0.3 ns early of the register mean at ss is then delayed
by a chain of small clock buffers ahead of its input. Late leaves are left for the routed repair
passes, since a leaf hung higher takes a long wire that the tree stage misjudges. The trunk nets, those that drive clock buffers and gates, route on met3 to met5, the layer on which
the tree stage estimates them, and leaf nets route on all layers. The ring clock has the same port buffer and a small tree with a buffer for each
150 um square of ring registers. In scan shift the tester drives both clocks from one source, so a
chain of clock buffers at the ring root brings the ring tree's insertion up to the core tree's, and
hold is repaired a second time with the shift constraints loaded.

The signature macros are clocked 1.0 ns ahead of the core registers' mean at ss (0.4 ns at ff), and
the list-state macros at the mean. Each macro clock pin has its own buffer next to it, fed from the
tree net whose arrival fits, and a pin that still comes early is delayed onto its offset by a chain
of small clock buffers. The offset comes from the first routed design, timed one corner at a
time on its extracted views. There every fold read missed setup at ss by 0.28 to 0.57 ns with the
macro clocks 0.21 to 0.29 ns after the mean, so by about 0.37 ns at the mean, and global routing
took 0.47 ns more from these paths than the tree stage showed. Their writes and addresses had at
least 3.4 ns to spare at ss, and at ff every read kept over 6 ns of hold. An offset of 1.0 ns covers
the 0.37 ns and the 0.47 ns with margin and leaves the writes over 2 ns. The list-state macros had
0.55 ns on their reads and 0.66 ns on their writes at the mean, so neither side can give, and they
stay there. Each pin's tolerance around its offset is derived below from the budgets of its paths.

The tree stage places those taps on placement estimates, and the routed tree differs from them: in
``rel6`` the list-state macro ``u_list0`` had both clock pins 0.29 and 0.26 ns ahead of the mean at ss,
outside the 0.25 ns, while every pin was within tolerance at ff. Each of the two routed repair passes
therefore measures every macro clock pin again on the extracted routes, at ss and at ff, as a share of
its tolerance on the side where it lies. Where a pin uses more than 40% of that tolerance at either
corner, small clock buffers go between its tap wire and its own buffer, one at a time, for an early
pin, or come out again for a late one, while each step makes the larger of the two shares smaller. A
buffer adds about 0.15 ns at ss and 0.05 ns at ff, so a pin early at both corners comes back at both.
A late pin with no such buffer left hangs its tap one tree level higher, with buffers after it, and
keeps that only if it brings the pin nearer.

The same passes balance the core tree's leaves on the extracted routes. In ``rel7`` the leaves at the
bottom of the middle column came up to 0.49 ns early of the register mean at ss and the top-left
leaves up to 0.48 ns late, against a window of 0.5 ns. A leaf more than 0.25 ns early at ss gets
small clock buffers ahead of its leaf buffer, enough to bring it to 0.15 ns early. A leaf more than
0.35 ns late moves one or two tree levels higher, never past a clock gate, with small buffers after
it while they bring it nearer the mean, and keeps that only if it ends nearer. The buffer that moves
is the highest one that drives the leaf alone. Where it stands within 100 um of the driver of the net
above, it moves onto that net, and otherwise it hangs through a new buffer beside that driver, so that
its wire never loads a net that other leaves share. No net above may drive 10 loads or more. In a
first try the passes moved every leaf more than 0.25 ns late straight onto the net above. One trunk
net went from 9 to 23 loads and took a 1.4 mm wire, and on the routes leaves that nothing had moved
came 0.4 to 0.5 ns late, which the step's Steiner estimate had not shown. A net that a pin or a leaf leaves keeps a wire to the pin's old place, so each pass
unroutes it and routes it again with the other changed nets. In ``rel7``'s final targeted ECO such a
wire had made a short that only sign-off found.

The final targeted ECO times the second pass's extraction once more and moves each spare flop more
than 0.40 ns late of the register mean at ss to another leaf within 400 um. Only spares move, since
they drive nothing and no hold path changes with their clock. A leaf's clock slew grows with the span
of its pins (the half-perimeter of their box): in ``rel8`` leaves of 235 to 320 um came to 94 to
107 ps at tt, and the leaf that took three spares from up to 282 um away spanned 567 um and gave the
worst clock pins, 133.8 ps. A spare therefore goes to the leaf of least span among those that bring it
within 0.30 ns of the mean and keep the span within 350 um, then to the leaf of least span among those
that bring it within 0.40 ns, and only then to the leaf that brings it nearest the mean. The window
comes before the span: the top-edge spares have no leaf within 350 um that is early enough.

The final targeted ECO runs in two rounds, ``8_eco3`` on the second pass's extraction and ``8_eco4``
on the extraction of ``8_eco3``. Each round first sizes up the data cells of paths within 0.05 ns of a
setup miss at ss, one change at a time. It keeps the larger drive that gains the path's endpoint most,
provided the worst slack at ss does not fall and hold at ff keeps at least 0.05 ns or its value before.
Where a path still misses in the first round, the inputs of an XOR or XNOR on it are swapped, so that
the latest net takes the fastest input. A swapped pin is no node of its new net's extracted network
and is timed without that net's wire, so only the second round, on the swap's own routes, shows its
gain. Where a path of either round still misses after these steps, each XOR3 or XNOR3 on it becomes an
XOR2 of its other inputs and a 2-input gate that takes the path's input last. A clock buffer whose register
or gate clock pins are over 0.20 ns of slew at ss, about 125 ps at tt, takes the next larger clock
buffer that brings them under that. Only the first round moves spare flops.

The first round also brings late leaves of the core tree back towards the mean, since the routed
repair passes time their leaf moves on Steiner estimates. In ``rel10`` the passes hung the checker's
leaves from a trunk net 1,000 um away and then put a delay buffer after the hung buffer, and the
routes put those registers up to 0.58 ns late at ss. A leaf more than 0.40 ns late at ss loses the
delay buffers that the passes put ahead of it. A leaf still late has its branch moved to an earlier
net of the ungated tree within 150 um: the clock gate above it, or the buffer that feeds that gate
alone, or the highest buffer that drives an ungated leaf alone. Each change is chosen on the
extraction before any edit, from the arrival at the delay buffer's input or at the new net's load
nearest the moved pin, because an edit that is tried and undone loses the parasitics of the nets it
touched. A change is made only where the registers that it shifts come nearer the mean, aiming at
0.15 ns late, and where setup into them at ss and hold out of them at ff, less the shift, keep at least
0.05 ns or the worst slack before. Registers clocked earlier move the register mean, and every macro
clock pin then comes that much later against it, so the changes are made from the largest gain down
while the mean's predicted shift leaves the macro pins 0.02 ns of their late room at ss and at ff. A
net takes at most one moved branch, and only where hold into the registers below it keeps 0.02 ns
over that bar, since the branch adds a load to the net. In a first pass of ``rel11`` seven clock gates
of B0 moved onto one net, the registers already on it came later, and scan paths into them missed
hold at ff by 0.027 ns. Since the moves are judged before any edit, each round then buffers every
data pin within 0.03 ns of a hold miss at ff, with up to three buf_1 beside the pin, where its setup
slack at ss stays over 1.0 ns.

Macro clock tolerances
~~~~~~~~~~~~~~~~~~~~~~

Each macro clock pin sits in the paths of its own port. On ``clk1`` the read data launches on the
falling edge (the fold reads into ``u_fold_a`` and ``u_fold_b``, the list reads into
``u_list_writer``), and the read address and ``csb1`` are captured on the rising edge. On ``clk0``
the write address, data and enables are captured on the rising edge. ``dout0`` has no timed path,
so nothing launches on the falling edge of ``clk0``. A pin that comes later than its offset takes
that time from its read setup and from the hold into the macro. A pin that comes early takes it from
the setup into the macro and from the read hold, which launches half a period away and keeps over
5 ns.

The tolerances are derived from run ``rel7``'s sign-off timing, one mode and corner a session on
sign-off's own layout and parasitics, in ``func`` and ``shift`` at ss and ff. For each pin the worst
slack of each path group is taken over both modes, and its present distance from its offset is added
or taken away. The early tolerance is the setup into the macro (or read hold) less the margin, less
the pin's present lateness. The late tolerance is the read setup (or hold into the macro) less the
margin, plus that lateness. ``shift`` binds nothing, since it has the same hold into the macros as
``func`` and over 14 ns of setup. Run ``rel7`` was timed with the macros' arcs at 2.0 at ss and their
checks at their typical values, so its slacks are taken here less what the present derates take
from them: 0.06 ns from each read setup and 0.12 ns from each setup into a macro at ss. The margin is 0.10 ns at ss and 0.05 ns at ff. Detailed routing
does not repeat between machines, and in ``rel7`` a changed tree net moved its other sinks by
0.025 ns at ss. The margin is four times that, and the tree's delays at ff are about 0.4 of those at
ss. The flow's extraction and sign-off's agree within 1 ps at every macro pin of ``rel7``, so the
margin is for the route alone.

No tolerance is taken above 1.0 ns at ss or 0.4 ns at ff, about two tree levels, even where the
budget allows more. A pin that far from its offset hangs on the wrong branch, and the tree stage and
the routed repair should bring it back rather than have the check accept it. The limit binds most
write ports and every early side but that of ``u_list1`` ``clk0`` at ss.

The falling edge is judged on its own, because the read data launches on it and the tree distorts
falling edges less on the macro branches than on the register tree. Its lateness is the falling
edge's arrival less half the period, against the pin's rising target (the register mean less the
offset). The limit is the present lateness plus the read setup less the margin. The SDC's 0.615 ns
allowance for a 55% high time is already in that slack, so the limit comes on top of it. On
``clk0`` only the macro's minimum pulse width of 0.978 ns holds the falling edge, which leaves half
the period less 0.615 ns, 0.978 ns and the margin.

.. list-table:: Macro clock pins at ss, ``rel7`` less the derate change (ns; position from the offset, late positive)
   :header-rows: 1

   * - Pin
     - Rise / fall position
     - Late side bound by
     - Early side bound by
     - Early / late tolerance
     - Falling-edge limit
   * - ``u_sig_a0`` ``clk1``
     - +0.055 / -0.138
     - read setup +0.222
     - setup into macro +2.983
     - 1.00 / 0.17
     - -0.02
   * - ``u_sig_a1`` ``clk1``
     - +0.030 / -0.157
     - read setup +0.169
     - setup into macro +2.479
     - 1.00 / 0.09
     - -0.09
   * - ``u_sig_b0`` ``clk1``
     - +0.072 / -0.032
     - read setup +0.266
     - setup into macro +4.038
     - 1.00 / 0.23
     - +0.13
   * - ``u_sig_b1`` ``clk1``
     - -0.062 / -0.178
     - read setup +0.345
     - setup into macro +2.784
     - 1.00 / 0.18
     - +0.06
   * - ``u_sig_*`` ``clk0``
     - -0.030 to +0.089
     - hold into macro, at least +1.941
     - setup into macro, at least +2.647
     - 1.00 / 1.00
     - +4.46 (pulse width)
   * - ``u_list0`` ``clk0``
     - -0.062 / -0.282
     - hold into macro +1.411
     - setup into macro +1.739
     - 1.00 / 1.00
     - +4.46 (pulse width)
   * - ``u_list0`` ``clk1``
     - -0.065 / -0.263
     - hold into macro +1.793
     - setup into macro +5.442
     - 1.00 / 1.00
     - +2.00
   * - ``u_list1`` ``clk0``
     - -0.020 / -0.226
     - hold into macro +1.893
     - setup into macro +0.745
     - 0.66 / 1.00
     - +4.46 (pulse width)
   * - ``u_list1`` ``clk1``
     - +0.083 / -0.149
     - read setup +1.774
     - setup into macro +3.970
     - 1.00 / 1.00
     - +1.52

.. list-table:: Macro clock pins at ff, run ``rel7`` (ns; position is from the offset, late positive)
   :header-rows: 1

   * - Pin
     - Rise / fall position
     - Late side bound by
     - Early side bound by
     - Early / late tolerance
     - Falling-edge limit
   * - ``u_list0`` ``clk0``
     - -0.040 / -0.070
     - hold into macro +0.450
     - setup into macro +8.758
     - 0.40 / 0.36
     - +4.51 (pulse width)
   * - ``u_list1`` ``clk0``
     - -0.016 / -0.038
     - hold into macro +0.612
     - setup into macro +8.407
     - 0.40 / 0.40
     - +4.51 (pulse width)
   * - ``u_list*`` ``clk1``
     - -0.033 to +0.023
     - hold into macro, at least +0.616
     - read hold, at least +6.545
     - 0.40 / 0.40
     - +3.87 (read setup +3.934)
   * - ``u_sig_*`` ``clk1``
     - -0.022 to +0.027
     - hold into macro, at least +0.830
     - read hold, at least +6.096
     - 0.40 / 0.40
     - +3.40 (``u_sig_a1``, read setup +3.462)
   * - ``u_sig_*`` ``clk0``
     - +0.001 to +0.041
     - hold into macro, at least +0.690
     - setup into macro, at least +8.836
     - 0.40 / 0.40
     - +4.51 (pulse width)

The figures are rounded down to 0.01 ns and kept in the flow's table of macro clock limits, which
the tree stage, the routed repair and the project's clock check read. The read setup of
``u_sig_a1`` ``clk1`` binds the block: a late tolerance of 0.09 ns at ss against the 0.25 ns that the
check allowed before. Its falling-edge limit is negative because the high time at that pin is
0.19 ns short of half the period. With a true half period path A's fold loop would miss by
0.018 ns. In the clock check's session on the flow's extraction of ``rel7``, at that run's derate,
moving that pin 0.24 ns late in the timing graph took the fold loop from +0.229 to -0.015 ns at ss,
as the derivation expects.

The tolerances hold a pin against the register mean, while the slacks they come from count from
the registers at the other end of each path. If those registers move against the mean, as when a
leaf of the fold's write registers is hung again, the figures must be derived anew, and the same
holds for any change of logic on these paths. The tt corner is not derived.

The tree brings falling edges to the registers earlier than rising ones, by about 0.37 ns at ss and
0.09 ns at ff, so the high time seen inside is that much shorter than at the pin. The fold reads,
which launch on the falling edge, rest on the 45% to 55% duty cycle at the pin that the *Tile
binner integration notes* ask for. The insertion delays that the block's neighbours need are given
there, from the final run.


Protocol models
===============

Two Murphi models are checked before the RTL of their units. The first covers the bank hand-off
between binning, list-write acknowledgement, dispatch and clear. The second follows the fold pipeline
cycle by cycle with its bypass and a bank switch. Both check ownership, data, order and deadlock at
the smallest sizes at which requests collide. Their sizes, results, what each leaves out, and what had
to be decided for them are given in *Protocol models of the tile binner*. Two decisions from that work
stand here. The attempt that a verdict judges is told apart from the next by ``rast_disp_valid`` in the
verdict cycle, as the *Tile binner interface* states under "Verdicts". After a core reset both banks
enter CLEAR when ``BIN_EN`` is set, and their sweeps run one after the other, bank 0 first, so bank 1
reads CLEAR in ``STATUS`` while it waits.


RTL freeze
==========

The RTL is frozen at commit 617b555, the RTL of the first routed design and its sign-off run. A later
change of the RTL needs a reason from a report, a review or a failing test, given in its commit and in
the run records.


Revision A1
===========

A0 tapes out with every spare tied off. A1 changes metal and vias only, so every layer through li1
matches A0, no cell is added, moved or resized, and each change uses at most 30 spare gates. Both
changes are scripts on the routed A0 database, with the RTL change as a patch in ``eco/``, and A1 has
its own sign-off configuration with a frozen table.

1. The near-full threshold is lowered by eight entries, from 480 to 472, because the fabric's
   posted-write depth grew after A0's base layers were released. With the same guard budget the
   highest count becomes 503. The compare needs a few spare gates next to ``near_full``.
2. The 9-bit tile index is XORed into bits 8:0 of the seed at the three places where the seed is
   applied (the clear sweep of each fold and the start of each check), so a list written to the wrong
   tile is caught. The RTL puts nine XOR2 at each place. In the layout the two folds share their
   select, and the ECO takes 30 XOR2 spares (*Revision A1* in the ECO notes).

The layout XOR of A1 against A0 through li1 must be empty.


Revision B0
===========

B0 is a full-layer revision that takes A1's two changes into the RTL and gates the clocks to bring the
workload's power under 100 mW. A0 and A1 stay as released, and B0 is a third sign-off configuration,
``tile_binner_b0``, built in its own folder (``make b0-place``, ``make b0-finish``). B0 keeps its own
version of each unit that differs from A0 in ``b0/rtl/``, and takes the others from ``rtl/``. Its
ports, clocks, modes, macros, outline, floorplan and pins are A0's, and its testbench is A1's.

A1's changes
------------

The list writer closes a bank at 512 − GUARD − 8 = 472 entries. At a clear, each fold writes the seed
with its own sweep's tile index XORed into bits 8:0, and the checker starts each check and its retry
from the bank's seed XORed with the requested tile, which it holds from the request until the final
verdict. Nothing links the two folds, unlike A1's metal change, which fed both from fold B's counter.

Clock gating
------------

Every clock gate is the kit's latch-based ``sdlclkp`` with its test enable on ``scan_en``, so every gate
passes the clock in scan shift, and the macros are clocked in shift as in A0.

Each macro port has its own gate inside the SRAM wrapper. The units hand the wrapper each port's
enable one cycle ahead of its address and data, and a flop in the wrapper drives both the chip
select and the gate, because the gate sits on the macros' early clock and must see an enable that
settles well before the rising edge. The write port's gate stays enabled for one cycle after a run of
writes, so that the macro samples its chip select deasserted before its clock stops. The macro keeps
its port registers while its clock is stopped, and a later read of the last word written would
otherwise be taken for a read during a write (case B9 of the design review).

Synthesis gates the registers of every enable that holds eight or more of them (``CLOCK_GATES=1``),
in place of their hold multiplexers. Registers that drive a top output or take a top input on their
data or enable keep their hold multiplexers on the ungated tree, because a gate's delay would come
out of their port budgets. B0's stage data registers (the folds' terms and write data, the list
writer's and checker's address stages, the setup and walker stages) load only with their stage's
valid, so that they fall under a gate.

Synthesis gives one gate to each enable, however far its registers spread: a gate of the corner
walker holds 341 registers over up to 2 mm. The tree stage therefore splits the registers of each
such gate into clusters of at most 32 in 100 um squares, a square with fewer than 8 joining the
nearest larger cluster, and puts a copy of the gate at the centre of each. A copy stands where a leaf
buffer would, so its delay serves as that level's, and it may drive its registers directly. On B0's
first tree (``b0_cts``) the 86 gates that synthesis added became 462.

Each macro clock pin is driven by its port's gate, which the tree stage places beside the pin in the
place of the pin's own buffer and feeds from a tree net early by the gate's delay (0.45 ns at ss is
assumed, and the pin is then moved once more by the error measured on it). The signature macros keep
their lead of 1.0 ns at ss and the tolerances derived below, and the routed passes move the pins as
in A0, with small clock buffers between the tap wire and the gate.

Power by measure
----------------

The workload's power is estimated at the tree stage on placement parasitics, with the activity of
sign-off's workload simulation of that stage's netlist (``make power-estimate``), and includes the
specification's fixed 5 mW for each macro, 30 mW in all, which no gate reduces.

.. list-table::
   :header-rows: 1

   * - Design at the tree stage
     - Registers
     - Clock
     - Macros
     - Total (mW)
   * - A0 (``rel7``'s tree stage)
     - 41.58
     - 36.36
     - 57.03
     - 138.97
   * - A0's RTL with register gates, no macro gates (trial ``gates_a0rtl``)
     - 12.36
     - 19.82
     - 57.03
     - 92.53
   * - B0's RTL with macro gates alone (trial ``b0_macro_gates``)
     - 41.99
     - 35.39
     - 33.78
     - 115.07
   * - B0 (``b0_cts``)
     - 7.19
     - 17.30
     - 33.80
     - 61.48

A0's routed design drew 9.6 mW more at sign-off than at its tree stage, mostly in the clock
network's wires. The macro gates take 23.2 mW from the macros, and the register gates 46.4 mW, of
which 29.2 mW is the registers' own clock pins and 16.5 mW the tree. The trial with
macro gates alone kept the folds' stage enables as hold multiplexers in front of the loop's write
registers, and its fold loop missed by 2.09 ns at placement, so B0 is built only with both.


Verification
============

The specification and a reference model in Python come before the RTL. The self-checking
testbench is written from this specification and the model, not from the RTL. Each run is named by
its plusargs. In every run the testbench's rasterizer separates the attempts at a tile by
``rast_disp_valid`` in each verdict cycle, as the *Tile binner interface* states under "Verdicts",
and checks that it draws exactly the binned list of every tile that passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=normal``
     - Frames of random triangles with non-reset seed and list bases, every tile requested and some
       requested twice, then after a core reset eight triangles with a vertex far off the screen,
       whose edge coefficients lie near 2^28 and carry through the setup adders' upper halves
   * - ``+test=back_to_back``
     - Back-to-back frames that hit tile 7 across the bank switch. Bank switches on tile 7 with
       ``list_wr_ready`` held low, so that entries of both banks queue in path A and reach its fold
       and the list writer one and two cycles apart, with a row primitive ahead that queues path B.
       Entries of one tile two cycles apart in one bank, with another tile between them
   * - ``+test=retry_last``
     - Last request for tile 0 with a forced retry, against the clear. Retries with
       ``rast_disp_ready`` held low from the request, so that the failed attempt's beats are still
       in the forward buffer at the retry verdict (tiles of one to four entries), blanks with both
       attempts held, and a last request held through its retry while ``STATUS`` reads DISPATCH
   * - ``+test=held_acks``
     - Banks that close while the fabric holds ``list_wr_ack`` back and ``list_wr_ready`` toggles.
       The bank reads DRAIN and ``rast_frame_avail`` stays low until its last acknowledgement, and
       the bank is dispatched while the acknowledgements of the other, binning bank are still owed
   * - ``+test=core_reset``
     - Core reset alone in mid-frame with writes and a burst in flight
   * - ``+test=ring_reset``
     - ``CTRL`` writes met by a core reset two core cycles wide that falls 0.3 to 49.7 ns after the
       edge that samples the last byte, with the request toggle at 0 and at 1, each answer checked
       against ``CTRL`` and ``STATUS`` read back; then ring reset alone in mid-packet and mid-access
   * - ``+test=first_cycle``
     - An access in the first cycle after each reset
   * - ``+test=config``
     - Seed and list-base writes before ``BIN_EN`` and in mid-frame, the register map, a pause
       through ``BIN_EN``
   * - ``+test=overflow``
     - Near-full events, including one among the last primitives of a frame
   * - ``+test=corrupt``
     - Corrupted list beats on the first attempt, the second or both, retry and blank, the log and
       its overflow
   * - ``+test=split_blank``
     - Blanking in a frame split over two banks
   * - ``+test=workload``
     - Sustained binning for the rate figures and the activity for power

The state words are held in the list-state macros, and the testbench cannot change them from the
ports, so no run fails an attempt on an inconsistent state word. An attempt that forwards no beats
and is then retried or blanked is therefore not tested on the RTL. The bank hand-off model in the
*Protocol models of the tile binner* covers it.
