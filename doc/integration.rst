=============================
Tile binner integration notes
=============================

The tile binner is one flat hard block that sits in an L-shaped area beside the video timing and
palette block, which fills the notch in its upper-right corner. It runs on the core clock, with a
slower ring clock for configuration and the error log. This page lists what the chip must provide
around it and how you use its hand-off views. Ports, formats and protocols are specified in the *Tile
binner interface*.


Outline and pins
================

The bounding box is 3617.6 x 1808.8 um with its origin at the lower-left corner. The notch covers x
from 2170.74 um and y from 905.76 um up to the box's upper-right corner. It has no rows or straps and
carries routing blockages on li1 to met5. The block routes on met1 to met5.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place (pin centres)
   * - ``prim_`` (130)
     - West
     - met3
     - y 13.26 to 637.50 um
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out`` (20)
     - West
     - met3
     - y 642.26 to 734.06 um
   * - ``ring_clk``, ``ring_in_``, ``ring_out_``, ``ring_rst_n`` (20)
     - West
     - met3
     - y 738.82 to 830.62 um
   * - ``rast_`` (102)
     - East, below the notch
     - met3
     - y 15.30 to 891.14 um
   * - ``list_wr_`` (96)
     - South, west of the list-state macros
     - met2
     - x 18.17 to 1519.15 um
   * - ``list_rd_`` (103)
     - South, east of the list-state macros
     - met2
     - x 2956.65 to 3604.33 um
   * - ``vt_blank`` (148 of 384)
     - Vertical edge of the notch, x 2170.24 um
     - met3
     - y 908.82 to 1805.74 um
   * - ``vt_blank`` (236 of 384), ``vt_error``
     - Horizontal edge of the notch, y 905.26 um
     - met2
     - x 2173.73 to 3614.45 um
   * - ``VPWR``, ``VGND``
     - West, east below the notch
     - met5
     - y 24.48 to 1792.48 um on the west edge and y 24.48 to 894.88 um on the east edge, 1.6 um
       straps on a 54.4 um pitch

``make pin-table`` regenerates these figures from the final DEF and compares them with the committed
pin table.

Signal pins are 1 um deep, 0.3 um wide on met3 and 0.14 um wide on met2. The top edge has no pins.

The supply pins are the met5 straps. Each net has 33 straps, which reach the west edge, and the lowest
17 of ``VGND`` and 16 of ``VPWR`` also reach the east edge. One more strap of each net reaches no edge,
along the bottom for ``VPWR`` (y 18.70 um) and along the top for ``VGND`` (y 1786.70 um). The LEF
abstract lists the whole of each strap as the pin.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Requirement
   * - ``clk``
     - 81.25 MHz (12.307 ns)
     - 5/4 of the 65 MHz pixel clock. The high time must be 45% to 55% of the period. Jitter and skew
       to the neighbors must fit within 0.35 ns for setup and 0.05 ns for hold.
   * - ``ring_clk``
     - 20 MHz (50 ns)
     - Asynchronous to ``clk``. Jitter and skew must fit within 1.5 ns.

The duty-cycle bound matters because the SRAM macros drive their read data after the falling edge of
``clk``, and the signature loops are timed from that edge. The constraints allow for a fall up to
0.615 ns after mid-period, which is 55% of the period. In scan shift the tester drives both clock
ports at 25 MHz from one source with ``scan_mode`` and ``scan_en`` at 1. In functional operation
both must be 0.

Insertion delay
---------------

The block builds its own clock trees from ``clk`` and ``ring_clk``. The chip's tree must drive each
clock port early by the block's insertion delay, so that the block's registers are clocked together
with the neighbors' registers. The port budgets below count from the block's registers, not from its
clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean insertion delay at ss
     - at tt
     - at ff
   * - ``clk``
     - 4.298 ns
     - 2.438 ns
     - 1.616 ns
   * - ``ring_clk``
     - 4.392 ns
     - 2.390 ns
     - 1.564 ns

The figures come from the views of A0 in run ``rel12`` (``views_rel12``). A1's views of the same
run give the same figures within 0.002 ns (``clk`` 4.300, 2.438 and 1.616 ns; ``ring_clk`` 4.391,
2.390 and 1.564 ns). B0's tree runs through its clock gates and is later: ``clk`` 5.571, 3.114 and
2.072 ns, ``ring_clk`` 4.909, 2.647 and 1.725 ns at ss, tt and ff (``views_b0_rel12``), so a chip
that takes B0 in place of A1 must drive its clock ports about 1.3 ns earlier at ss. They are the
mean arrival of
each clock at its registers, from an ideal edge at the port with extracted parasitics, one corner a
session. ``make views`` writes them to
``clock_insertion_CORNER.txt`` beside the views, and they also lie inside the Liberty models' arcs.

Scan shift
----------

In scan shift the two clocks are timed as one clock, because the tester drives both from one source.
Their rising edges must reach the block's ``clk`` and ``ring_clk`` pins within 1.5 ns of each other
at every corner, and either pin may lead. The bound takes in the skew between the chip's two clock
trees, the skew between the tester's channels and the jitter between the two pins. The difference
between the block's own insertion delays in the table above is already allowed for inside the block.

The tester must drive both ports at the same 25 MHz and in phase, with ``scan_mode`` and ``scan_en``
at 1, so that every edge of ``clk`` has its edge of ``ring_clk`` within the bound. In functional
operation the two clocks are asynchronous and no bound applies.

Only the scan paths across the two clocks are held to that bound. A functional crossing captures
nothing while ``scan_en`` is 1, and its delay could not cover 1.5 ns of skew within its functional
bound of one core period. In a capture cycle the tester must therefore pulse only one of the two
clocks, or mask the registers of one domain that the other domain feeds.


Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each may be asserted at any time,
without regard to its clock, and released at any time, because the block synchronizes the release in
its own domain. Either may be used alone.

The fabric's end of both list streams must be reset by the same ``rst_n`` as the block, so that no
``list_wr_ack`` or read beat that was owed before a core reset arrives after it. A fabric that keeps
its state across a core reset would wrap the block's count of outstanding writes and deadlock the
bank hand-off, or hand stale read beats to the next tile.

The geometry stage and the rasterizer need not be reset with the block. They keep their offers, and
the block takes them once it can. The rasterizer must draw a tile only on a pass verdict, and it must
discard the beats of an attempt that ends in a retry or a blank, or that a core reset cuts short.

After a core reset the block takes no primitives until the ring writes ``CTRL.BIN_EN``. You should
write ``SEED`` and the two list bases first. The block then drops the rest of the frame in progress, up
to its last primitive, and starts binning at the next frame.


Video timing block
==================

``vt_blank`` and ``vt_error`` are driven from flip-flops on ``clk`` and must be captured with ``clk``.
All 384 bits of ``vt_blank`` change together, and only when a complete frame has been dispatched.

A core reset sets every bit of ``vt_blank`` at once, without waiting for the clock. The bits stay set
while the rest of the frame in progress is dropped and until the next complete frame has been binned
and checked, so the whole display is blanked for that time. ``vt_error`` is 0 after the reset, and the
lost frame shows only in the error log.


Port budgets
============

Every port is registered at the boundary. The outside budget is the delay that the chip may use
between the block's pin and the neighbor's register. The inside budget is what is left to the block
of the core period less 0.35 ns of setup uncertainty, or of the ring period less 1.5 ns. The
specification's limits assume a ``sky130_fd_sc_hd__buf_4`` driver and a 10 fF load at every port.

Both budgets are measured against the mean clock arrival at the block's own registers, at each corner,
and not against the edge at the ``clk`` pin. The SDC sets each port delay with a ``-reference_pin`` on
the register clock pin nearest that mean. The outside budget therefore holds only when the
neighbor's registers are clocked at the same time as the block's, which is why the chip's tree must
allow for the insertion delay above.

.. list-table::
   :header-rows: 1

   * - Interface
     - Neighbor
     - Edge
     - Outside budget
     - Inside budget
   * - ``prim_``
     - Geometry stage
     - West, below the signature macros
     - 4.9 ns
     - 7.06 ns
   * - ``rast_``
     - Rasterizer
     - East, below the notch
     - 5.5 ns
     - 6.46 ns
   * - ``list_wr_``
     - Memory fabric, across the die
     - South, west of the list-state macros
     - 6.4 ns
     - 5.56 ns
   * - ``list_rd_``
     - Memory fabric, across the die
     - South, east of the list-state macros
     - 6.4 ns
     - 5.56 ns
   * - ``vt_``
     - Video timing and palette block
     - Both edges of the notch
     - 4.3 ns
     - 7.66 ns
   * - ``ring_``
     - Configuration ring
     - West
     - 20 ns
     - 28.5 ns

In scan shift the functional ports keep their outside budgets against the 40 ns shift clock, and the
scan data ports have 10 ns outside.


Power
=====

The grid is fed where the met5 straps meet the outer edges of the L, as the chip's ring does. The
notch has no straps. The static drop limit is 3% of the supply on each rail, with 5 mW in each active
macro (estimate), and this is the block's whole share, measured from those feed points to its cells.
Drops at the two levels add, so the chip's grid must deliver the supply to the feed points within the
chip's own budget less the block's 3%. The first routed design dropped 1.22% in the sign-off run
``signoff_r1``.


Hand-off views
==============

``make views`` writes the views of both revisions, A0 under ``build/views/a0`` and A1 under
``build/views/a1`` (``make views-a0`` or ``make views-a1`` for one). They are built from the final
databases and are never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tile_binner.gds``
     - The layout, with the cells and macros
   * - ``tile_binner.lef``
     - Abstract from ``write_abstract_lef``: pins and obstructions on each layer
   * - ``tile_binner.v``, ``tile_binner_power.v``
     - Gate-level netlist without and with supply pins, without fill and tap cells
   * - ``tile_binner_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models of the functional mode at ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff (1.95 V,
       -40 C)
   * - ``tile_binner_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics with the kit's maximum, nominal and minimum extraction rules
   * - ``tile_binner_func.sdc``, ``tile_binner_shift.sdc``
     - Constraints of each mode as read at ss, with each port delay's reference pin written out
   * - ``clock_insertion_ss.txt`` and the others
     - Mean insertion delay of each clock at that corner

Each model and each SPEF corner comes from a session of its own, so that no corner's delays reach
another. The models are written from the functional SDC without its ``set_driving_cell``, because
``write_timing_model`` would count that driver's delay into every arc. At the chip you must therefore
set the real driver of every input. The SRAM macros have a typical view only, so their arcs in the
ss and ff models are the typical ones with the derates that the SDC applies (2.1 times the typical
delay at ss), and are estimates.

For flat timing of the chip, read ``tile_binner.v`` with the chip's netlist and the SPEF of the
corner with ``read_spef -path`` set to the block's instance.

The abstract covers the bounding box, and the notch is an obstruction on li1 to met5, because the
kit's technology LEF has no overlap layer for an L-shaped outline. The video timing block in the
notch therefore overlaps the abstract's box, and the chip flow must allow that overlap there.


Revision A1
===========

A1 is a metal-only respin. Its layers through li1 match A0, which ``make layout-xor`` checks, and no
cell is added, moved or resized. Its pins, outline, supply straps and constraints are those of A0.
Two things change at the ports.

.. list-table::
   :header-rows: 1

   * - Change
     - What you see at the ports
   * - Near-full threshold lowered by eight entries, from 480 to 472
     - ``prim_ready`` drops eight list entries earlier before a tile's list region fills, so the
       geometry stage is held off sooner. The highest count in a region becomes 503
   * - Tile index XORed into bits 8:0 of the signature seed at clear and at the start of each check
     - Tile signatures differ from A0's for the same ``SEED``. A list written to the wrong tile now
       fails its check, is retried and then blanked. Any chip-level test that expects A0's signatures
       must be updated

A1 has its own views, built from its own database and extraction. Its netlist differs from A0's
where spare cells were connected, and its timing models and SPEF differ slightly, so you must not mix
A0's and A1's views. The spare cells that A1 uses are listed in its spare map, as described in *Tile
binner spare cells*.


Revision B0
===========

B0 is a full-layer revision with A1's two changes in its RTL and with clock gating. Its ports,
outline, pins, supply straps, clocks, modes and constraints are A0's, and at the ports it behaves as
A1 does (see *Revision A1* above), so A1's chip-level tests apply to it unchanged. Its netlist, timing
models and SPEF are its own, and its views must not be mixed with A0's or A1's.

Every clock gate passes the clock while ``scan_en`` is high, so scan shift clocks every register and
macro as in A0. In the functional mode a gated register group or macro port gets no clock edge in
the cycles when it neither loads nor is accessed, which is where B0's power goes down: 61.5 mW at
its tree stage on the workload (estimate ``b0_cts``), against 139.0 mW for A0 at the same stage and
148.1 mW at A0's sign-off (``signoff_a0_rel12``). B0's bound is 100 mW on the same workload, with the static drop limit and
the 5 mW estimate for each macro unchanged.

B0's views come from its own layout of run ``rel12`` (``views_b0_rel12``), and its insertion delays are
given under *Clocks* above.
