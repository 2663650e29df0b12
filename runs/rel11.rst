=====================================================
Ring node mend and register windows, run rel11
=====================================================

Run ``rel11`` rebuilt A0 and B0 from an empty build folder after the ring node's registered launch
was made to clear with the core reset (45f49ef), and A1's ECO was made again on the new A0. The final
targeted ECO gained a step that brings late register leaves back towards the mean. The stages up to
``8_eco2`` ran at 45f49ef, and none of their inputs changed after it. The final ECO stages ran at
b609f8f, 7fd7395 and 3fc0aa9 (see *B0's hold miss* below), and all of them again at 946fb3b
(``rel11_again``). A0's ``8_eco3`` and ``8_eco4`` wrote the same databases byte for byte at all four,
so its final DEF, A1's ECO and both sign-offs are those of the first pass. B0's ECO stages ran at
3fc0aa9 and again at 946fb3b with the same databases. A0 ran at 8 threads, B0 at 6.

Ring node
=========

A core reset shorter than one ring cycle, falling just after the edge that samples a write's last
byte, let ``launch_pulse`` toggle the request once the core reset's clear of ``req_toggle`` had
ended. The core performed the write while ``core_down`` made the ring side answer it with an error.
``launch_pulse`` is now cleared by the ring reset or by the core reset as seen on the ring clock.

.. list-table::
   :header-rows: 1

   * - Check
     - Ring node of 07a4085
     - Mended node (45f49ef)
   * - ``ring_reset`` run, CTRL written with a two-cycle core reset 0.3 to 49.7 ns after the last
       byte, toggle 0 and 1
     - FAIL at 0.3 to 10 ns ("answered with an error, yet CTRL reads 01")
     - pass, 12 of 12 runs
   * - ``make ring-timed``, 17,088 points over the whole access
     - FAIL, 392 errors answered for writes that took effect
     - PASS
   * - ``make reset-crossings``
     - (not traced through the new AND)
     - PASS, 3 crossings allowed

The core reset's clear of ``launch_pulse`` is released on the ring edge that launches. Its removal
check, read in an ad hoc STA session on A0's final database and extraction with ``func.sdc``
(``removal_rel11``), has +0.776 ns at ff and +5.084 ns at ss from
``u_ring.u_core_reset_ring.reset_stage2_reg``. Sign-off's own removal checks pass in both modes.

Register windows
================

rel10's A0 had 17 registers more than 0.5 ns from the mean at ss (worst +0.580 ns). The routed repair
passes had hung the checker's leaves from a trunk net about 1,000 um away and then put a clkbuf_2
after the hung buffer, on their Steiner estimate. The first round of the final ECO now takes such
delay buffers out for a leaf more than 0.40 ns late at ss, and otherwise moves the leaf's branch to an
earlier net within 150 um, each change chosen on the extraction before any edit (specification,
*Clock trees*). On rel10's own databases (ad hoc trial ``eco3_trial_rel10``) the step took six delay
buffers out and the own clock check passed with +0.391 ns.

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - A0 rel10
     - A0 rel11
     - B0 rel10b
     - B0 rel11
   * - Farthest register from the mean (own clock check)
     - +0.580 ns
     - **+0.414 ns** (``spare_x2_y17_dff``; functional +0.404 ns)
     - +0.700 ns
     - **+0.631 ns** (``u_list_writer.sweep_tile[6]_reg``)
   * - Registers over 0.5 ns
     - 17
     - 0
     - 74
     - 14
   * - Leaf delay buffers taken out, branches moved (``8_eco3``)
     -
     - 8, 2
     -
     - 4, 4
   * - Macro late room, rising and falling
     - 0.361, 0.256 ns
     - 0.217, 0.274 ns
     - 0.133, 0.005 ns
     - 0.300, 0.318 ns

A0 meets release 1.2's 0.45 ns target. B0 is within the +0.637 ns of its first layout (``b0_r1``), but its own
clock check fails and the 0.45 ns target is missed. Its latest registers sit behind
``clock_gate_10_near_buffer`` of the list writer, for which no earlier net within 150 um kept the
hold and macro-room rules.

On rel10b's B0 the macro pins had 0.005 ns of late room, so the step would change nothing there. A
trial on rel10b (``eco3_trial_b0_rel10b``) that also split the five slowest gate-feeding clock nets
reached +0.592 ns but moved the register mean 0.032 ns earlier and failed ``u_sig_a0`` ``clk1``'s
falling-edge limit. The split is not in the flow, and the step now keeps the mean's predicted shift
within the macro pins' room.

B0's hold miss
==============

B0's first pass of the new step (b609f8f) moved seven clock gates onto ``delaynet_32_core_clk`` (20
to 27 loads). Each move was judged alone, so the registers already on that net came later, and scan
paths from ``u_setup_a/result_entry`` into ``u_setup_a/edge_entry`` missed hold at ff by 0.027 ns after
routing. With one moved branch for each net (7fd7395) the miss was -0.013 ns, from the launch side:
``u_setup_a/clock_gate_9`` moved 0.28 ns earlier at ss, and its registers' Q to SCD paths have 0.20 ns
of data delay. Each round now buffers every data pin within 0.03 ns of a hold miss at ff (3fc0aa9).

.. list-table::
   :header-rows: 1

   * - B0 pass
     - Hold at ff after ``8_eco3``'s routes
     - Final
   * - b609f8f, moves judged alone
     - -0.027 ns
     - -0.027 ns (stopped before sign-off)
   * - 7fd7395, one move for each net
     - -0.013 ns
     - (stopped in ``8_eco4``)
   * - 3fc0aa9, hold buffers: 19 in ``8_eco3``, 2 in ``8_eco4``
     - +0.026 ns
     - +0.040 ns (flow), see sign-off below

A0
==

A0: 41,488 cells from synthesis, 58,691 placed, 754,422 um2. Detailed routing left 0 violations and 0
antenna nets after three rounds. Sign-off with ``--record`` (``signoff_a0_rel11``): **SIGNOFF PASS**,
29 checks, setup +0.175 ns at ss (``u_sig_b0`` ``dout1[31]`` to ``u_fold_b/w_data[18]_reg``), hold
+0.091 ns at ff, 147.8 mW on the workload, IR drop 1.17%, core port skew 0.314 ns at ss, clock pins
118.66 ps at tt. Own checks (``own_a0_rel11``): 8 scan chains and 884 reset checks pass, the floorplan
check passes (3.29% spares, 414 islands), and the clock check passes at ss and ff.

A1
==

A1's ECO on the new A0 (``a1_rel11``): change 1 uses 2 spare gates and change 2 uses 27 (limit 30),
80 nets touched, 0 router violations, 0 antenna nets, li1 unchanged. Spare count and layout XOR pass
(32 layers through li1, ``checks_a1_rel11``). Sign-off with ``--record`` (``signoff_a1_rel11``):
**SIGNOFF PASS**, 30 checks, setup +0.176 ns, hold +0.094 ns, 148.0 mW.

B0
==

B0: 39,657 cells from synthesis, 59,430 placed, 691,180 um2. The final ECO took four leaf delay
buffers out, moved four branches and put 19 hold buffers in its first round and 2 in its second.
Sign-off with ``--record`` (``signoff_b0_rel11``): **SIGNOFF PASS**, 29 checks, setup +0.100 ns at ss
(``u_sig_b1`` ``dout1[2]`` to ``u_fold_b/w_data[29]_reg``), hold +0.040 ns at ff (``u_ring.access_state[0]_reg``
to ``u_ring.resp_data[6]_reg/SCD``), 68.29 mW on the workload, IR drop 0.51%, core port skew 0.336 ns at
ss, register clock pins 134.4 ps at tt. Mutants 30/30 and 18/20 in control logic (survivors 98 and 103,
as in rel10b). Own checks (``own_b0_rel11``): 8 scan chains, 884 reset checks and the floorplan check
pass; the clock check fails at ss as above and passes at ff. Gate clock pins reach 325.70 ps at tt, at
``u_sig_a1.u_wr_gate.u_icg`` on the macro tap net of ``u_sig_a1`` ``clk0`` (``clock_slew_b0_rel11``).

.. image:: final_b0_rel11.png
   :width: 700

The picture shows B0's routed layout of rel11 (``make picture`` with B0's build folder). README's
picture is A0's of the same run.

Sign-off on the recorded figures
================================

After the three runs with ``--record`` wrote their figures to ``runs/signoff.csv``, sign-off ran again
on each at 3fc0aa9: A0 **SIGNOFF PASS** with 30 checks (``signoff_a0_rel11_final``), A1 with 31
(``signoff_a1_rel11_final``) and B0 with 30 (``signoff_b0_rel11_final``), the record check passing on
each. CI (``.ci/run`` on a clean clone with an empty HOME) passed on 3fc0aa9 in 1251 s (``ci_3fc0``)
and on 946fb3b in 1233 s (``ci_946f``).

Weaknesses and what was not run
===============================

- A0's step moved one branch of three registers onto ``u_sig_a1``'s ``clk0`` tap net, which drives that
  pin's own clock buffer. The own clock check passes with that pin within its tolerance, but the step
  does not keep tap nets out.
- The step's estimates leave out the wire from the new net to a moved pin and the load that the pin
  adds. B0's moves were judged to within 0.05 ns of hold and routed to -0.013 ns before the hold
  buffers were added.
- The ring node's benches show the mend at RTL and in generic gates with unit delays. The removal
  check at ``launch_pulse`` stands on the layout's timing, read once on A0.
