=====================================================================
Second routed repair pass, pins without access point and XOR islands
=====================================================================

The release run ``rel5`` left A0 open on one setup endpoint (-0.023 ns at ss) and on 42 slew pins and one
capacitance pin, and A1 failed on 86 slew and 16 capacitance pins of its ECO nets. These trials and the
release run ``rel6`` traced each class to its cause and fixed it in the flow.

A0: slew, capacitance and the last setup endpoint
=================================================

Cause. The routed repair (stage ``8_eco``) times the nets that it changes on Steiner estimates and routes
them afterwards. On ``rel5`` its estimates left no slew or capacitance violator and +0.105 ns of setup at
ss; the routes came out longer. The flow's own extraction of the final database gave the same figures as
sign-off (-0.023 ns, 42 slew pins, one capacitance pin), so the misses were visible to the flow, only not
yet acted on. Probe of ``rel5``'s final database::

    net8553 driver load_slew8554/X buf_16, 52 pins, wire 0.336 pF   (the 22 SCE pins of u_checker.near_sig_a)
    net9261 driver hold9262/X dlygate4sd3_1, 9 pins, wire 0.094 pF   (the capacitance miss, 103.2 fF)

The setup endpoint ``u_sig_a1.u_sram/dout1[15]`` to ``u_fold_a/w_data[0]_reg/D`` ran through four
``xnor2_1`` gates with 0.64 to 0.96 ns of output slew, which the first pass had left alone at +0.105 ns.

Fix. A second pass (stage ``8_eco2``, ``flow/8_eco2.tcl`` on ``flow/8_eco.tcl``) repairs the first pass's
routes on their own extraction, which the first pass now writes at its end: macro input buffers, slew and
capacitance with a 20% margin, setup with a margin of 0.1 ns (twice the first pass's), hold, legalization
of the changed cells, and routing of the changed nets. It changes far fewer nets than the first pass, so
its estimates weigh less.

.. list-table::
   :header-rows: 1

   * - Run
     - Before the second pass (extracted)
     - After (extracted)
   * - ``tr4`` (on ``rel5``'s first pass, 4 threads)
     - setup -0.023 ns, 42 slew, 1 capacitance
     - setup +0.175 ns, hold at ff +0.101 ns, 0 slew, 0 capacitance; 815 nets routed again
   * - ``rel6`` (release, 8 threads)
     - setup +0.088 ns, 42 slew, 2 capacitance
     - setup +0.145 ns, hold at ff +0.102 ns, 0 slew, 0 capacitance; 702 nets routed again

Pins without access point (DRT-1231)
====================================

The second pass's detailed route on ``rel5`` stopped with::

    [ERROR DRT-1231] Pin u_prim_in.dropped\[11\]_reg/RESET_B does not have access point

the same pin on which the A1 ECO had stopped on ``rel5``'s first A0, though no cell near it had moved.
A pin access analysis of the whole database (``pin_access``) found an access point on every pin
(``#stdCellPinNoAp = 0``), and running it before the route did not prevent the stop (trial ``tr4``, third
try). The router raises the error where a routing window holds a pin but none of its access points, and
this cell's class keeps a single point for ``RESET_B``.

Routing again in the stopped session is no remedy. With the pin's net unrouted, the next route in the
same session ended with 1,209 shorts and spacing violations between nets far from that pin, unchanged
through 64 iterations (trial ``tr4``, second try), as the A1 ECO on ``rel5`` had ended with 310 after the
same retry. The detailed route and the antenna rounds of each pass now run in a session of their own
(``flow/8_route.tcl``). A stop on DRT-1231 moves the cell along its row to the nearest legal place a cell's
width away, unroutes its nets, routes them globally, writes the database and ends with exit code 3, and
the pass starts a new session from there (``flow/drt_access.tcl``). On ``rel5`` (trial ``tr4``, fifth try)
the cell moved from x 1680.38 um to 1681.76 um and the second session routed with 0 violations. In the
release run ``rel6`` no route stopped, in either pass.

The A1 ECO may not move a cell. Its route, on such a stop, gives the cell its class's access points back,
unroutes the net, writes its database and state and ends with exit code 3, and make resumes the route in
a new session (``eco/a1_eco.tcl``, ``mk/a1_eco.mk``). The A1 ECO on ``rel6`` did not stop, so this path has
not yet run.

A1: slew and capacitance on the ECO nets
========================================

Cause. On ``rel5`` the XOR islands for change 2 stood at the tile counters. The fold sweep XORs stood 100
to 150 um from the sweep selects they feed (``a1_sweep_tile_seed_5``: 0.064 pF of wire on an ``xor2_1``,
2.16 ns), and the checker's stood next to ``check_tile`` at x 3585 um, 1.85 mm from the start value's select
gates at x 1740 to 1795 um, so the ECO took 13 window islands round the select gates and ran each XOR's
output 100 to 250 um (up to 0.054 pF). The tile index reached them from ``buf_1`` leaves of its tree:
``place7292`` on ``check_tile[3]`` carried 136 fF against 80 with a 2.5 ns slew.

Fix. The XOR islands now stand at the centre of the cells that the gates feed (``flow/config.tcl``,
``xor_islands``): 12 at each fold's sweep selects (the fold's cells on the low nine bits of
``clear_seed``, traced through buffers), 20 at the check signature's low nine registers, and 12 at the
near-full register. The ECO takes the tile index from the nearest net of its tree whose driver is
stronger than drive 1. In ``rel6``'s placement the islands stand at (342.0, 811.1), (921.7, 811.7),
(1765.7, 720.2) and (1697.6, 530.4) um.

Result on ``rel6``'s A0 (run ``a1_rel6``): change 2's 27 XORs come from the fold B sweep island (9) and
the check signature island (18); the flow's extraction of A1 counts no slew or capacitance violator, setup
+0.146 ns at ss and hold +0.103 ns at ff; 0 router violations after two routes (3 antenna nets after the
first, cleared by one lift round).
