=====================================================
Macro clock pins on the routed tree, and the last ECO
=====================================================

Run ``rel7`` rebuilt A0 from synthesis at 8 threads in an empty build folder on a new machine. Its
stages through global routing gave the same figures as ``rel6`` (placement -0.473 ns, tree stage
+0.126 ns, global route -0.098 ns at ss); detailed routing did not (antenna nets by round 63/5/1/0
against 66/6/3/0). This record covers the four changes that the run needed, in the order met.

Macro clock pins (own clock check at ss)
========================================

Miss, on ``rel6`` (``own_rel6``, ``scripts/check_clock_tree.tcl``)::

    FAIL core_clk: macro pin u_list0.u_sram/clk0 at ... -0.290 ns from the register mean, wanted -0.000 ns within 0.250 ns
    FAIL core_clk: macro pin u_list0.u_sram/clk1 at ... -0.263 ns from the register mean, wanted -0.000 ns within 0.250 ns

Cause. The tree stage (``flow/6_cts.tcl``) hangs each macro clock pin's own buffer on the tree net whose
arrival fits the offset, on placement estimates. Nothing looks at the pins again once the tree is
routed. On ``rel7``'s detailed routes (first routed repair pass, ``8_eco.log``) the pins stood, against
their offsets at ss / ff: ``u_list0`` clk0 -0.253 / -0.107 ns and clk1 -0.221 / -0.088 ns (early), and
``u_sig_b1`` clk0 +0.272 / +0.111 ns, ``u_sig_a0`` clk0 +0.220 / +0.090 ns (late); the worst used 1.09 of
its tolerance.

Fix (``flow/macro_clock.tcl``, run in both routed repair passes before their repairs). Each pin is timed
on the extracted routes at both corners, as a share of the check's tolerance there (0.25 ns at ss, 0.15
ns at ff). A pin over 40% of it at either corner is stepped while each step lowers the larger share: an
early pin gets a small clock buffer between its tap wire and its own buffer (about 0.15 ns at ss, 0.05
ns at ff); a late one loses such a buffer, or else has its tap buffer hung one tree level higher (0.55
ns at ss on ``u_sig_b1`` clk0), with delay buffers then added back. Two trials in ad hoc sessions shaped
it:

- Hanging taps higher with every tree net re-estimated (on the tree stage's database) moved other macro
  pins by up to 0.85 ns. On the extracted routes, changing one tree net's pins moved its other sinks by
  about 0.025 ns and the register mean by 0.003 ns, so only the two nets of a raised tap are touched.
- The first ``rel7`` try raised taps past the tree stage's delay chains, which left those chains'
  buffers driving nothing, and detailed routing stopped::

      [ERROR DRT-0222] Pin u_sig_b0_u_sram_clk0_clock_tap_trim_0/X is not visited by any guide
      [ERROR DRT-0222] Pin u_sig_b1_u_sram_clk1_clock_tap_trim_3/X is not visited by any guide

  A buffer that served the raised tap alone now goes with its net, and the step stops on any clock
  net left without a load.

After, in the flow: the first pass took the worst share from 1.09 to 0.37 (8 pins moved, 18 steps), the
second from 0.87 to 0.35 on the first pass's routes (4 pins, 6 steps). On the final database (own clock
check, run ``own_rel7``) every macro pin is within 0.09 ns of its offset at ss and 0.05 ns at ff:

.. list-table::
   :header-rows: 1

   * - Pin
     - ss: from the mean (wanted)
     - ff: from the mean (wanted)
   * - ``u_list0`` clk0, clk1
     - -0.062, -0.065 (0.0)
     - -0.040, -0.032 (0.0)
   * - ``u_list1`` clk0, clk1
     - -0.020, +0.083 (0.0)
     - -0.016, +0.023 (0.0)
   * - ``u_sig_a0`` clk0, clk1
     - -0.911, -0.945 (-1.0)
     - -0.359, -0.374 (-0.4)
   * - ``u_sig_a1`` clk0, clk1
     - -0.926, -0.970 (-1.0)
     - -0.385, -0.380 (-0.4)
   * - ``u_sig_b0`` clk0, clk1
     - -1.030, -0.928 (-1.0)
     - -0.399, -0.375 (-0.4)
   * - ``u_sig_b1`` clk0, clk1
     - -0.975, -1.062 (-1.0)
     - -0.380, -0.422 (-0.4)

DRT-1231 in a packed row
========================

Miss, in the first routed repair pass's route session::

    [ERROR DRT-1231] Pin u_ring.staging\[9\]_reg/RESET_B does not have access point
    Error: 8_route.tcl, 29 route: no other legal place for u_ring.staging\[9\]_reg near 1680380 663680

Cause. ``flow/drt_access.tcl`` moves the cell along its row to another legal place, with every other
cell held. In this packed row the legalizer put it back in its own place from each of the four offsets,
since that was the nearest hole.

Fix. When that happens, a locked stand-in of the same master holds the cell's place while it is
legalized, and is removed after. After::

    route: u_ring.staging\[9\]_reg legalized with its own place held
    route: stopped on u_ring.staging\[9\]_reg/RESET_B without access point (DRT-1231); u_ring.staging\[9\]_reg moved from 1680380 663680 to 1680840 633760, 6 nets unrouted
    eco: route session 1 moved a cell, session 2 goes on

The second session routed with 0 router violations and 0 antenna nets (36/6/3/1/0 by round). This is the
first build in which the move path ran outside a trial.

A long net over the slew limit after both passes
================================================

Miss, at sign-off of the database after the second pass (that sign-off was stopped once the rest had
run; it is not recorded)::

    FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 12 pins over; worst output7718/A 1.579 ns (at most 1.5), drt_diode_887/DIODE 1.579 ns (at most 1.5)

Cause. ``net7718`` runs 1,325 um from ``_16432_`` to the output buffer of ``list_wr_addr[8]``, with eleven
antenna diodes at its far end. Each repair pass resized the driver (``clkbuf_4``, then ``buf_4``), timed
the changed net on its Steiner estimate, met the limit with the 20% margin there, and the net came back
from routing at 1.579 ns again (13 slew violators before the second pass, 12 after it, all on this net).

Fix. Stage ``8_eco3`` (``flow/8_eco3.tcl``) times the second pass's extraction, written in a session of
its own (``flow/extract.tcl``), and splits each net over its slew or capacitance limit that reaches 300
um or more: the loads beyond half its reach go to a ``buf_8`` halfway between the driver and their
centre. Only the new cells are legalized, and the changed nets are routed again in sessions of
``flow/8_route.tcl``. After: ``net7718`` split, 4 nets routed again, 0 router violations, 0 antenna nets,
and no slew, capacitance or fanout violator in the finish stage's extraction or at sign-off.

A spare flop at the clock window's edge
=======================================

Miss, in the own clock check on the same database::

    FAIL core_clk: 1 registers off the mean by more than 0.500 ns, the worst spare_x1_y17_dff/CLK by 0.502 ns

Cause. The tree's top-left leaves are its latest: ``clknet_leaf_378`` drives three spare flops and a
load cell, ``clknet_leaf_382`` four spare flops, all between +0.45 and +0.50 ns at ss. Only one leaf lies
within 300 um of ``spare_x1_y17_dff`` besides its own.

Fix, in ``8_eco3``. A spare flop within 5 ps of the window's late edge, or past it, moves to the leaf
within 300 um that brings it nearest the mean. Spares drive nothing, so no hold path changes. A first
version hung every register beyond 0.45 ns one tree level higher: it took the fanout of
``u_checker.near_sig_a[16]_reg`` to +0.015 ns of hold at ff and the spares' branches on the trunk
``clknet_7_43`` to 1.66 ns of slew at ss (flow extraction), and was dropped before sign-off. A second
version moved spares beyond 0.45 ns within 80 um and found no leaf for the late ones. After:
``spare_x1_y17_dff`` from +0.502 to +0.449 ns (estimate) on ``clknet_leaf_379``.

The first sign-off of that database failed routing (4 of 11 items), where the router had reported 0
violations::

    fail shorts: 2 shorts: clknet_leaf_378_clk_buffered_regs to clknet_leaf_379_clk_buffered_regs on li1 at 150.190 1788.230 um, clknet_leaf_378_clk_buffered_regs to spare_x1_y17_tie_lo on met1 at 150.190 1788.230 um

The leaf that the flop left kept its wire to the flop's clock pin: the stage unrouted only the nets
of changed instances, and the old leaf is no longer on the flop. The leaf is now unrouted too and
routed again with the others (afca1de); sign-off's routing check then passes (6 of 6). On the final database
every register is within 0.5 ns of the mean at ss (latest +0.491 ns, spread 0.978 ns) and at ff (spread
0.381 ns), and the own clock check passes at both corners.
