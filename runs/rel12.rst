=======================================================
Antenna repair on corrected models, run rel12
=======================================================

The GDS of 5f0b09d's A0, A1 and B0 broke the antenna rule on about 99 nets each, while the flow's
``check_antennas`` and sign-off's antenna check found none. Run ``rel12`` rebuilt A0 and B0 from an
empty build folder at 8 and 6 threads, added the antenna stage after the final targeted ECO, and
made A1's ECO again on the new A0. The stages up to ``8_eco3`` ran at 5f0b09d, and so did A0's
``8_eco4``. A0's antenna passes, finish and A1's ECO ran at 3832f0a, and B0's ``8_eco4`` and the
stages after it at fd9c2d3 (see *B0's final ECO*).

Cause
=====

The kit's LEF gives ``sky130_fd_sc_hd__diode_2``'s ``DIODE`` pin an ``ANTENNAGATEAREA`` of 0.4347 um2
besides its ``ANTENNADIFFAREA``, and the pin is an input. ``check_antennas`` therefore counts each
diode as a gate and divides the net's ratio by its area. Every routing stage repaired with diodes
until the ratio looked mended, and the nets kept long single runs into small gates. The same stage
databases, checked with the diode's gate area taken off (ad hoc session ``antenna_before``), show the
nets that the measurement on the GDS named, with the same ratios where the routes are alike:

.. list-table::
   :header-rows: 1

   * - Net, pin
     - GDS of 5f0b09d (measured)
     - Fresh build of 5f0b09d, corrected models
   * - ``net8997``, ``u_checker.beat_last_reg/D``
     - 15267 on met5, against 5938
     - 15172 on met5, against 5938
   * - ``net7838``, ``_16680_/A``
     - 10896 on met3, against 5938
     - 10864 on met3, against 5938
   * - ``clknet_3_2__leaf_ring_clk_buffered``, its ``_0_4_buffer/A``
     - 8285 on met3, against 4513
     - 8276 on met3, against 4513
   * - ``net5700``, ``u_fold_a/_1466_/A1``
     - 4954 on met3, against 2774
     - 4868 on met3, against 2774

On the fresh build's final A0, 127 nets break the rule on the corrected models, 6 of them on macro
inputs at the run-time copy's 0.06 um2. The project's GDS check (``make antenna-gds``), which reads
the gates, diodes and metal inside the cells and macros, finds 122 nets on its GDS, with the same
ratios on the standard-cell nets and none on a macro input.

Repair at global route
======================

Two trials ran global routing from B0's tree stage of the fresh build with the diode's gate area
taken off. Neither is in the flow.

.. list-table::
   :header-rows: 1

   * - Global route of B0
     - Diodes
     - Antenna nets left on the guides
     - Setup at ss, global-route estimate
   * - Kit's diode model (the flow)
     - 5,198
     - 4
     - -0.239 ns
   * - Corrected, diodes alone (``b0_grt_diode``)
     - 9,931
     - 17
     - -0.396 ns
   * - Corrected, jumpers and diodes (``b0_grt_jumper``)
     - 1,118 jumpers on 884 nets, then
     - stopped, met5 overflowed (GRT-0116)
     -

A diode raises a layer's limit by 174 for its 0.43 um2 of diffusion (the technology LEF's slope of
400 per um2), so a run at twice its limit needs some 16 diodes. The routing stages therefore keep
their repair on the kit's model.

Antenna stage
=============

``8_ant`` runs after ``8_eco4`` on its extraction. It takes the diode's gate area off and gives each
macro input 0.06 um2 in the database (``flow/antenna_models.tcl``), runs ``check_antennas`` and, for
each input over the limit, puts a buffer beside the pin whose input gate area is the pin's times its
excess over 70% of the limit. A macro input's buffer stands outside the macro's keep-out. A clock
buffer at the end of a long tree net is sized up instead, and an input within 0.4 ns of a setup miss
at ss gets no buffer. The changed nets are routed again, and what is left gets diodes, and a run on
a layer that no diffusion joins yet moves two layers up (``flow/8_ant_route.tcl``). Routing the
changed nets again breaks the rule on a few other nets, so a second pass, ``8_ant2``, repairs the
first pass's routes on their extraction.

A trial of the stage on the fresh A0's ``8_drt`` (``a0_ant``, before macro inputs took buffers) took
161 nets to 9, all of them macro inputs.

.. list-table::
   :header-rows: 1

   * - rel12
     - Nets over before
     - Buffers, clock buffers sized up
     - After the route and each diode round
     - Left
   * - A0 ``8_ant``
     - 127
     - 120, 10
     - 4 / 9 / 2 / 2
     - 2
   * - A0 ``8_ant2``
     - 2
     - 2, 0
     - 0
     - **0**
   * - B0 ``8_ant``
     - 121
     - 126, 1
     - 6 / 10 / 2 / 0
     - 0
   * - B0 ``8_ant2``
     - 0
     - 0, 0
     - 0
     - **0**

The stage unroutes every net of a cell whose pin moved to a buffer, so its routes also touch nets
that were within the limit. That is where A0's two nets of the second pass came from
(``output7097/A``, 1.09 times its limit on met3, and ``u_fold_a/r_term[15]_reg/D``, 1.52 times on
met5).

B0's final ECO
==============

B0's ``8_eco4`` stopped at its hold buffers (``invalid command name "NULL"``): a pin that had taken
a hold buffer in ``8_eco3`` needed one again, and the new buffer got the same name. The round now
names such a buffer after its stage (fd9c2d3). A trial of the round on the same database
(``b0_eco4``) passed the step with five hold buffers, one of them so named. A0's rounds met no such
pin. B0's ``8_eco4`` and the stages after it ran at fd9c2d3; the stages before it are those of the
fresh build of 5f0b09d, whose inputs did not change.

A0
==

A0: 41,488 cells from synthesis, 59,036 placed, 756,629 um2. Sign-off with ``--record``
(``signoff_a0_rel12``): **SIGNOFF PASS**, 29 checks, antenna among them on the corrected models,
setup +0.240 ns at ss (``u_sig_b0`` ``dout1[31]`` to ``u_fold_b/w_data[18]_reg``), hold +0.095 ns
at ff, 148.1 mW on the workload, IR drop 1.17%, core port skew 0.274 ns at ss, clock pins
119.35 ps at tt (``u_ring.launch_pulse_reg``, ``records_a0_rel12``). Own checks (``own_a0_rel12``):
8 scan chains and 884 reset checks pass, the floorplan check passes (3.28% spares, 414 islands),
the clock check passes at ss and ff with the farthest register at +0.448 ns at ss
(``spare_x2_y17_dff``), and the antenna check on the GDS passes (``antenna_gds_a0_rel12``; worst
0.91 of a limit, on met3). The worst hold into a macro at ff is +0.528 ns, and the shift crossings
keep +5.822 ns of setup and +18.427 ns of hold at ss.

A1
==

A1's ECO on the new A0 (``a1_rel12``): change 1 uses 2 spare gates and change 2 uses 27 (limit
30), 80 nets touched, 0 router violations. Its first route left one antenna net new against A0
(``u_checker.check_tile[2]``), which the lift round cleared. The spare count and the layout XOR
pass (32 layers through li1, ``checks_a1_rel12``), and so does the antenna check on its GDS.
Sign-off with ``--record`` (``signoff_a1_rel12``): **SIGNOFF FAIL**, 29 checks passed and equiv
failed::

    FAIL  equiv        5 of 6 items passed
            fail macros: 18 of 354 macro inputs differ from the synthesised netlist:
            u_sig_a1.u_sram/din0[0], u_sig_a1.u_sram/din0[1], ... and 13 more

The 18 are ``din0[8:0]`` of ``u_sig_a0`` and ``u_sig_a1``, fold A's signature banks. Change 2 feeds
both folds' sweep selects from XOR2s on ``u_fold_b.clear_tile``, while the patched RTL gives fold
A its own counter (*Revision A1*, ``eco/README.rst``), so the proof rests on sign-off matching the
two counters. The same ECO on a fresh build of 5f0b09d's A0, before the antenna stage, makes the same
connections and passes equiv (ad hoc run ``a1_equiv_base``, ``--only equiv``). On rel12's A1 the
next-state cones of the two counters hold the same registers and inputs (ad hoc trace of the final
netlist), and every register's next state, clock and reset is proved. The antenna stage's buffers
and resized clock buffers change no logic on these paths, and the cause is not found. The item is
listed in ``signoff/pending``. Run ``rel12b`` (*A1's equivalence on rel12's databases*) later
found that sign-off proves these inputs on this same database when it has the machine to itself.
Setup +0.244 ns, hold +0.095 ns, 148.3 mW.

B0
==

B0: 39,657 cells from synthesis, 59,790 placed, 693,254 um2. Sign-off with ``--record``
(``signoff_b0_rel12``): **SIGNOFF PASS**, 29 checks, setup +0.109 ns at ss, hold +0.022 ns at ff,
68.38 mW on the workload, IR drop 0.51%, core port skew 0.334 ns at ss. Own checks
(``own_b0_rel12``): 8 scan chains and 884 reset checks pass, the floorplan check passes (3.51%
spares), and the antenna check on the GDS passes. The clock check fails at ss with 35 registers
over 0.5 ns, the worst ``u_list_writer.skid_data[36]_reg`` at +0.584 ns (rel11: 14, +0.631 ns), and
passes at ff. Clock pins at tt (``records_b0_rel12``) reach 148.15 ps on registers
(``u_list_writer.alloc_index[1]_reg``) and 459.31 ps on clock gates (``clock_gate_43``), against
release 1.2's 135 ps; rel11 had 134.4 and 325.70 ps. The antenna stage routes again every net of a
cell that it changed, clock nets among them, and its share of these changes was not measured.

Views
=====

``make views`` and ``make views-b0`` wrote the hand-off views of all three (``views_rel12``,
``views_b0_rel12``). Mean insertion delays at ss, tt and ff: A0 ``clk`` 4.298, 2.438 and 1.616 ns,
``ring_clk`` 4.392, 2.390 and 1.564 ns; A1 within 0.002 ns of A0; B0 ``clk`` 5.571, 3.114 and 2.072
ns, ``ring_clk`` 4.909, 2.647 and 1.725 ns.

Not run
=======

Sign-off on the recorded figures (a second run without ``--record``) was not made for any of the
three in this run; ``rel12b`` made it. A0's own checks ran before the antenna check on the GDS
joined them, which ran alone through ``make antenna-gds``. The A1 miss had no fix in this run.
