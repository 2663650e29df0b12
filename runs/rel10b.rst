======================================================
A1's ECO and the final targeted ECO made again, rel10b
======================================================

Run ``rel10`` left A1 failing sign-off on one antenna net and one spare's output, and B0 failing on
setup at ss and on the clock slew of its ring registers. Run ``rel10b`` went on from rel10's build
folder. The final targeted ECO now runs in two rounds and sizes cells and clock buffers, and A1's ECO
gives a far seed select its own XOR2. Every stage from the final targeted ECO on ran again for A0 and
B0 at 1033534, and A1's ECO ran again on the result.

A0
==

A0's final targeted ECO (``8_eco3``) wrote a database identical byte for byte to rel10's, and the
second round (``8_eco4``) found nothing to change: no path within 0.05 ns of a miss, no clock pin
over 0.20 ns at ss. The final DEF is rel10's byte for byte. Sign-off ran again on it
(``signoff_rel10b_a0``) and gave **SIGNOFF PASS**, 30 checks, with the figures of rel10: setup
+0.294 ns at ss, hold +0.077 ns at ff, 147.72 mW. The own checks were not run again, since the
layout is rel10's.

A1
==

On rel10's A1 the XOR2 of ``clear_seed[2]`` in fold B's island drove the select buffer of the other
fold 140 um to the west. Its output came to 1.85 ns of slew and 58.5 fF at ss. The XOR2 of
``clear_seed[6]`` had the mux that drives that seed 840 um away on its input, and the met5 run broke
the side-area rule (3120 against 2956). The lift of guide runs had nothing above met5 and moved
nothing.

A select more than 60 um from the selects nearest the island now gets a second XOR2, chosen with
the wire that it drives counted four times (5da5105). A first trial counted all wires alike and took
the second gate of bits 1 and 2 from fold B's island, 140 um from the load, so the weight was added
before the run. A net that breaks the rule on the top layer has its met5 runs moved to met3.

.. list-table::
   :header-rows: 1

   * - Item
     - rel10 (``signoff_a1_rel10``)
     - rel10b (``a1_rel10b``, ``signoff_a1_rel10b``)
   * - Spare gates, change 2
     - 27
     - 30 (bits 1, 2 and 4 have a second gate), limit 30
   * - Antenna nets new to A1
     - 1 (``clear_seed[6]``, met5)
     - 0 (``clear_seed[6]`` cleared in the second route)
   * - Slew and capacitance at ss
     - 3 pins over, 1.85 ns and 58.5 fF
     - none over
   * - Setup at ss, hold at ff
     - +0.289, +0.077 ns
     - +0.295, +0.075 ns
   * - Layout XOR through li1
     - empty
     - empty, 32 layers
   * - Sign-off
     - FAIL, 28 passed
     - **SIGNOFF PASS**, 30 passed with ``--record``, then 31 passed with the record
       (``signoff_a1_rel10b_final``)

Change 2 now uses the specification's 30 gates exactly, so a later change of the seed gates would
have no spare XOR2 left in that count.

B0
==

The final targeted ECO of rel10 had swapped the inputs of ``u_fold_b/_2295_`` (xnor3_2) on the fold
read ``u_sig_b1`` ``dout1[3]`` to ``u_fold_b/w_data[23]_reg``, at +0.074 ns in its own timing, and the
routed design came to -0.105 ns. A swapped pin is no node of its new net's extracted network, so the
stage timed it without the wire of that 228 fF net.

.. list-table::
   :header-rows: 1

   * - Commit
     - Final targeted ECO
     - Setup at ss after routing
   * - 291acdc (rel10)
     - swap only
     - -0.105 ns
   * - 04a7fde
     - swap, then sizing aimed at +0.20 ns on the swap's timing (19 cells)
     - -0.160 ns (9_finish)
   * - 421e0be
     - sizing first on the extraction (8 cells, -0.276 to -0.211 ns), then the swap; a second round
       on the first round's extraction
     - -0.070 ns on 8_eco3's extraction; the second round swapped the same pins back on the same
       false gain and was stopped
   * - 1033534
     - as 421e0be, with no swap in the second round and each XOR3 or XNOR3 of a missing path split
       into two 2-input gates
     - second round: sizing -0.070 to -0.041 ns, both xnor3 of the path split; **+0.026 ns**
       (9_finish and sign-off)

The xnor3_2 took 1.39 ns at ss from the read bit even on its faster input, where an xnor2 takes
about 0.3 ns. The worst path now starts at ``dout1[7]`` and ends at the same register.

The clock step gave the two ring leaf buffers of the tree stage's leaf split clkbuf_8 (0.287 and
0.243 ns at ss before) and one gate trim buffer clkbuf_4. Register clock pins are at most 129.68 ps
at tt in sign-off (177.42 ps in rel10). Twenty-one buffers over 0.20 ns at ss were already at their
largest size. Gate clock pins still reach 344.52 ps at tt (``make clock-slew``, run
``clock_slew_b0_rel10b``), against release 1.2's own target of 135 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel10 (``signoff_b0_rel10``)
     - rel10b (``signoff_b0_rel10b``)
   * - Setup at ss, hold at ff
     - -0.105, +0.081 ns
     - +0.026, +0.081 ns
   * - Register clock pins at tt
     - 177.42 ps, 15 over 150
     - 129.68 ps
   * - Core port-register skew at ss
     - 0.295 ns
     - 0.287 ns
   * - Power on the workload
     - 68.57 mW
     - 68.58 mW
   * - Cells placed, cell area
     - 59,727, 692,694 um2
     - 59,729, 692,779 um2
   * - Sign-off
     - FAIL, 27 passed
     - **SIGNOFF PASS**, 29 passed with ``--record``, then 30 passed with the record
       (``signoff_b0_rel10b_final``)

.. image:: final_b0.png
   :width: 700

The picture shows B0's routed layout of rel10b (``make picture``). B0's own checks (``own_b0_rel10b``): the scan shift simulation of 8 chains, 884 reset checks and the
floorplan check pass. The clock check fails at ss, with 74 registers more than 0.5 ns from the mean
and the worst, ``u_walk_b/walk_entry[63]_reg``, at +0.700 ns. Macro room is 0.133 ns rising and
0.005 ns falling at ss.

Mutant survivors of B0's draw
=============================

Sign-off's draw for B0 in rel10b left two control mutants alive (18 of 20 caught, bar 14). Both were
examined with a lockstep bench, in which A1's bench drives the mutant while an unmutated copy runs
beside it and every output is compared each cycle. A visible change (a fold write-address bit stuck
at 0) failed that bench in two runs, as a control. Neither survivor can change a port, so no test
was added.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Mutant
     - Why no port differs
     - Evidence
   * - 103, ``u_bank_ctrl.swept_a`` inverted
     - Both folds and the list writer sweep words 0 to 383 from the same ``clear_start`` on one
       clock and reset, so their done pulses come in the same cycle. The three done latches never
       hold a one, and ``swept`` is ``sweeping & clear_done`` whatever ``swept_a`` holds.
     - k-induction proof of the invariants (SymbiYosys, 1.4 s), which fails with a list sweep one
       word longer; 12 of 12 lockstep runs with no port mismatch in 594,115 cycles
   * - 98, ``hold_bank`` not loaded in ``S_DONE`` (B0's checker)
     - With bank 1 the checker leaves ``S_HOLD`` one cycle early. ``disp_done`` takes the bank out of
       DISPATCH at the next edge and no bank can enter it in that cycle, so ``disp_active`` is low
       and the sampled request-ready is low: no request is taken, and a cycle later the registers
       agree but for ``hold_bank``, which only ``S_HOLD`` reads.
     - PDR proof of the two hold-state lemmas (53 s), which fails on the mutant's checker; the step
       from them to the ports is argued by hand. 12 of 12 lockstep runs with no port mismatch

The harnesses bring internal registers out of copies of the RTL, so they are kept outside the
repository. Two full two-copy comparisons did not finish in 5 minutes and were stopped.

Not run or open
===============

- The own clock checks of A0 and B0 fail at ss, as in rel10.
- A1's and B0's sign-offs with ``--record`` took the record item as not applicable. Each was run
  again without it on the same layout and passed with the record.
- The views of A0, A1 and B0 were made after the sign-offs (``views_rel10b``, ``views_b0_rel10b``),
  and the integration notes take their insertion delays. B0's clock arrives 1.26 ns later than A0's
  at ss, through its clock gates.
- No stage before the final targeted ECO ran again, so rel10's logs stand for them.
