==================================================
A1's equivalence on rel12's databases, run rel12b
==================================================

Run ``rel12`` left A1 failing sign-off's equivalence check on 18 macro inputs, ``din0[8:0]`` of
``u_sig_a0`` and ``u_sig_a1``. Run ``rel12b`` looked for the cause on rel12's own databases and ran
sign-off again on them. No database was built again: the flow's stage stamps of A0, A1 and B0 are
unchanged from rel12 at cd2f858 (``make -n signoff-builds``, stamps compared, none would change).

What was given and what was decided
===================================

Every run below read the same inputs. Sign-off's report gives the SHA-256 of each: A1's database
``build/a1/6_final.odb`` ``ccc50ea3...``, A1's synthesised netlist ``build/a1/1_synth.v``
``0dd692ee...``, and the same design description and macro view.

.. list-table::
   :header-rows: 1

   * - Run
     - How
     - equiv
     - Registers counted
     - Last ABC step
   * - ``signoff_a1_rel12``
     - whole sign-off with ``--record`` at ``-j 4`` (fd9c2d3), while the machine also ran A0's
       sign-off, A0's own checks and records, the GDS antenna checks of A0 and A1, A1's spare count
       and layout XOR, and B0's antenna stages
     - **fail**, 18 macro inputs "differ", a counterexample written; 2,483 s
     - 10,997 (clocks 10,997)
     - conflict limit 100, on a miter of 4,854 inputs and 2,243 outputs
   * - ``eq_rel12_alone``
     - ``--only equiv`` at ``-j 4``, nothing else running
     - pass, 354 of 354 macro inputs; 157 s
     - 11,053 (clocks 11,037)
     - conflict limit 1000, on a miter of 5,104 inputs and 2,447 outputs
   * - ``eq_a1_j1``
     - ``--only equiv`` at ``-j 1``, beside ``eq_a0_alone`` only
     - pass; 183 s
     - 11,053 (clocks 11,037)
     - as ``eq_rel12_alone``
   * - ``signoff_a1_rel12b``
     - whole sign-off with ``--record`` at ``-j 8`` (cd2f858), nothing else running
     - pass, with the other 29 checks
     - 11,053 (clocks 11,037)
     - as ``eq_rel12_alone``

The counts and the ABC command lines are those in each run's ``equiv`` folder and report. The
passing base of rel12 (``a1_equiv_base``, the same ECO on the A0 before the antenna stage) also
counted 11,053 registers and ran the same last step on a miter of the same size. A0's equivalence
counts 10,997 registers and ends on a miter of 134 inputs and 17 outputs both in
``signoff_a0_rel12`` and alone (``eq_a0_alone``), and passes in both.

So the command decided differently on the same inputs. In the run that shared the machine, its
equivalence check took 16 times as long, counted 56 registers fewer, ran its last SAT step with a
tenth of the conflict limit, and reported the 18 inputs as differing, where three runs with the
machine to themselves prove them. What inside the command makes its decision follow the machine's
load was not read, since the project does not audit the command.

What the layout holds
=====================

An ad hoc trace of the two final netlists that sign-off wrote (``layout/final.v`` of ``a1_equiv_base``
and of ``signoff_a1_rel12``), with the kit's typical Liberty for the pin directions, compared the
registers, macro outputs and ports that reach each of the 56,784 input pins of every register and
macro. They are the same for every pin. The cones of fold A's 18 write-data inputs are gate for gate
the same except on bit 2, where the antenna stage put ``u_fold_a__1480__A1_antenna`` (``u_sig_a0``)
and ``u_fold_a__1431__A0_antenna`` and ``u_sig_a1_u_sram_din0_2__input_buffer_A_antenna``
(``u_sig_a1``) in, all ``buf_6``. The next-state, reset and clock cones of both folds' sweep
counters, ``clearing`` and ``clear_target`` registers are gate for gate the same. The antenna stage and
the ECO therefore changed no logic that the 18 inputs rest on, and none was mended.

Mend
====

``make signoff`` first builds A0 with A1's ECO, and B0 beside them under ``-j2``, and then runs the
sign-off and the checks of one revision at a time (``signoff-a0``, then ``b0-signoff``), so that within it
no sign-off run shares the machine with a build or with another sign-off. rel12's sign-off runs were
started by hand beside other runs. A sign-off run that is started beside other work can still
decide so, and nothing in the project would tell it from a real difference but a run alone. The pending row
``tile_binner_a1:equiv:macros`` is removed, since nothing fails under it.

Sign-off
========

A1 (``signoff_a1_rel12b``, with ``--record``): **SIGNOFF PASS**, 30 checks passed; rebuilt, levels,
faults and record not applicable (record written, no figure changed). Setup +0.244 ns at ss, hold
+0.095 ns at ff, 148.26 mW, as in rel12. Mutant survivors 99, 100 and 105, as in rel12.

``make -j1 signoff-a0`` at cd2f858 then ran with nothing else on the machine:

- A0's sign-off (``signoff_a0_rel12b``, without ``--record``): **SIGNOFF PASS**, 30 checks, the
  record check among them within 2% of ``runs/signoff.csv``. Setup +0.240 ns at ss, hold +0.095 ns
  at ff, 148.12 mW, as in rel12.
- A0's own checks pass: 8 scan chains, 884 reset checks, the floorplan check (3.28% spares, 414
  islands), the clock check with the farthest register at +0.448 ns at ss, and the antenna check on
  the GDS (worst 0.91 of a limit, on met3).
- A1's sign-off again (``signoff_a1_rel12b_make``, without ``--record``): **SIGNOFF PASS**, 31
  checks, the record check among them.
- A1's spare count passes (change 1 uses 2 spare gates, change 2 uses 27, limit 30 each), the layout
  XOR finds no difference on 32 layers through li1, and the antenna check on A1's GDS passes.

``make -j1 b0-signoff`` at cd2f858 followed, alone as well:

- B0's sign-off (``signoff_b0_rel12b``, without ``--record``): **SIGNOFF PASS**, 30 checks, the
  record check among them. Setup +0.109 ns at ss, hold +0.022 ns at ff, 68.38 mW, as in rel12.
- B0's own checks (``own_b0_rel12b``): as in rel12, the clock check fails at ss with 35 registers
  over 0.5 ns, the worst ``u_list_writer.skid_data[36]_reg`` at +0.584 ns, and passes at ff.
  Its 8 scan chains, 884 reset checks, floorplan check (3.51% spares, 414 islands) and antenna check
  on the GDS pass. ``make b0-signoff`` therefore exits with the clock check's failure, which stays
  pending.

A0's and B0's equivalence pass in these runs alone, as they did in rel12's shared runs. Every check of
the three revisions gave the same verdict alone as in rel12, A1's equivalence apart, and the record
check found every recorded figure within its 2%.

Not run
=======

The layout was not rebuilt, so rel12's figures of the layouts stand.
