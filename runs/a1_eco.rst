==========================
A1 metal-only ECO on A0
==========================

``make a1-layout`` runs ``eco/a1_pin_access.py`` and then ``eco/a1_eco.tcl`` on A0's final database,
and writes A1's database, DEF, netlist, SPEF of both corners and GDS to ``build/a1``. The first step
gives every cell of A0 access points of its own at A0's vias on li1, so that the ECO's detailed route
reaches each pin where A0 did. The run recorded here used 4 threads on the A0 of the new floorplan
and clock tree (``build/flow/6_final.odb``). The ECO took 13 minutes, of which the three detailed
routes took 10, and the access step one more minute. Every cell of A0 kept its master, place and
orientation, which the script checks before it writes anything.

Spare gates
===========

The near-full compare of A0 flags ``w_new >= 480``. For 472, bit 5 of the compare becomes
``bit5 | (bit4 & bit3)``, which the script builds as ``mux2(A0 = bit4, A1 = bit5, S = nand(bit4,
bit3))``. Where the NAND is low, bit 4 is 1. The compare's NAND3 (``_15779_``) takes the new net on
its C pin. The XOR island beside ``near_full_reg`` can't build an OR, so both gates come from the
window island ``spare_x18_y4``.

Synthesis merged the checker's seed select with the bank select (``disp_bank ? seed_copy1 :
seed_copy0``), so the netlist has no ``disp_seed`` net. Each bit takes its seeds on two gates of its
own (a NOR2 and an O21AI), and each of those gets an XOR2 with ``check_tile``, 18 in all. With one
XOR2 per fold and bit as well, change 2 would need 36 gates. The three sweep counters
(``u_fold_a.clear_tile``, ``u_fold_b.clear_tile`` and ``u_list_writer.sweep_tile``) start together
on ``clear_start`` and count alike, so one XOR2 per bit, with ``u_fold_b.clear_tile``, feeds the
sweep selects of both folds. It sits on the last net of ``clear_seed``'s buffer tree that is common
to the four selects, next to fold B. Equivalence proves this with the counters matched.

The figures below are those of the release run ``a1_rel6`` on ``rel6``'s A0, whose XOR islands stand at
the cells that the gates feed (``runs/closure_eco2.rst``). The first run of this record (on the A0 of the
new floorplan and clock tree, 4 threads) used islands next to the tile counters and window islands
round the checker's seed gates.

.. list-table::
   :header-rows: 1

   * - Change
     - Gates
     - Spares (``a1_rel6``)
   * - 1, near-full at 472
     - 1 NAND2, 1 MUX2
     - ``spare_x18_y4_nand2_0``, ``spare_x18_y4_mux2_0``
   * - 2, both folds' sweeps
     - 9 XOR2
     - ``spare_u_fold_b_sweep_xor_{0,1,3,4,6,7,8,9,10}``, at (917 to 929, 802 to 816) um beside fold B's
       sweep selects
   * - 2, check start value
     - 18 XOR2
     - ``spare_u_checker_seed_xor_*``, 18 of the island's 20, at (1755 to 1773, 712 to 729) um beside
       the check signature's low registers

``build/a1/reports/a1_spares.txt`` lists each gate with its place and output net.

Routing and checks
==================

Global routing rerouted the 80 touched nets. No route stopped on a pin without access point, and each
detailed route ended with no router violation. A0 has no antenna net. The first route left three
antenna nets new against A0 (``clear_seed[8]``, ``net7281``, ``net7290``), which the lift round cleared::

    eco: route 1, 0 router violations, 3 antenna nets (0 in A0), new: {clear_seed\[8\]} net7281 net7290
    eco: route 2, 0 router violations, 0 antenna nets (0 in A0), new:

.. list-table::
   :header-rows: 1

   * - Figure
     - A1 (``a1_rel6``)
   * - Setup WNS at ss / ff (ns), flow extraction
     - 0.146 / 2.990
   * - Hold WNS at ss / ff (ns), flow extraction
     - 0.459 / 0.103
   * - Slew and capacitance violators, flow extraction
     - 0 and 0
   * - Router violations
     - 0
   * - Antenna nets
     - 0
   * - Cells, area
     - 59,497, 759,343 um2, as in A0

``signoff run signoff/tile_binner_a1.toml --record`` on it (run ``signoff_a1_rel6``) gives SIGNOFF PASS
with 30 checks passed, among them equiv against ``build/a1/1_synth.v``, frozen (placement, base layers,
pins, ports and outline), drc, lvs, antenna, slack and electrical.

li1
===

A1 must leave every layer through li1 as in A0. The router reaches a cell pin through an
``L1M1_PR_MR`` via, whose li1 pad is as large as its cut, and on narrow pins that pad stands 5 nm out
of the pin. A via that moves or is added there changes li1. A first run with the stock access points
changed li1 at 33 such pads, on the edited cells, on spare MUX2 cells whose island tie net was
rerouted, and on nets that the router moved on its own.

``eco/a1_pin_access.py`` therefore gives each cell of A0 a pin access index of its own. A pin that A0
reached keeps A0's vias as its access points. Where one of them stands out of the pin they are the
only points. Elsewhere points whose pads lie inside the pin follow, which the router needs where its
region holds only part of a pin. A pin that A0 left open, such as a spare's output, gets points whose
pad lies inside it, and a pin on met1 keeps its preferred point and the track crossings on it. The
ECO then routes with ``-no_pin_access``. A route reaches a pin once, so where A0 reached a pin twice
through a pad that stands out, the pad can go. The ECO compares every via on li1 with A0's, and
restores such a pad as a patch on li1 alone, on the net that holds the pin now::

    access: 59106 cells, 1128376 access points, 17177 pins held to A0's vias alone (a pad stands out of the pin)
    eco: li1 pad of A0 restored at 923450 815490 on u_fold_b/_1478_/A0 (u_fold_b/w_data\[3\])
    eco: 142 vias on li1 removed or added, 1 pads of A0 restored, 0 changes of li1 left

That was the first run. In ``a1_rel6`` 133 vias on li1 were removed or added, one pad of A0 was restored
(on ``u_bank_ctrl.seed_copy1[8]_reg/Q``) and no change of li1 was left; ``make layout-xor`` found no
difference on the 32 layers through li1.

``make layout-xor`` compares A1's GDS with A0's on the 32 layers through li1 that either file holds.
With A0's GDS streamed from ``build/flow/6_final.def``, and again with ``build/flow/6_final.gds``,
every layer has no difference.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes in A0
     - Shapes in A1
     - Differences
   * - nwell.drawing
     - 585,824
     - 585,824
     - 0
   * - diff.drawing
     - 1,117,588
     - 1,117,588
     - 0
   * - tap.drawing
     - 420,382
     - 420,382
     - 0
   * - poly.drawing
     - 2,335,879
     - 2,335,879
     - 0
   * - licon1.drawing
     - 6,142,487
     - 6,142,487
     - 0
   * - li1.drawing
     - 5,744,494
     - 5,744,513
     - 0
   * - nsdm.drawing, psdm.drawing
     - 1,037,209, 848,461
     - 1,037,209, 848,461
     - 0

A1 holds 19 more li1 shapes than A0, which are pads inside their pins, so the merged layer is the
same. The database of A1 carries the 1.1 million access points and is 290 MB, against 202 MB for A0.

What was not run
================

The first run of this record was judged by ``--only equiv,frozen`` alone. The release run
``a1_rel6`` had the full sign-off above.
