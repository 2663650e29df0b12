===========
Revision A1
===========

A1 is the metal-only respin of the tile binner. The RTL of A0 stays as it was frozen, and A1's changes
are patches in this folder, which ``make a1-sources`` applies to copies under ``build/a1``. Each patch is a
unified diff against the frozen files, so you apply it from the project's root with ``patch -p1``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``a1_change1_ready.patch``
     - Near-full threshold lowered from 480 to 472 entries
   * - ``a1_change2_seed.patch``
     - Tile index XORed into bits 8:0 of the seed at the clear sweep of both folds and at the start of
       every check
   * - ``a1_bench.patch``
     - Testbench and case generator for A1: the new threshold and start value, and directed tests
       of both changes

You build and check A1's logic with these targets of ``mk/a1.mk``. The ECO on the routed database
has its own targets in ``mk/a1_eco.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make a1-sources``
     - copies ``rtl/``, ``tb/`` and the model to ``build/a1`` and applies the three patches
   * - ``make a1-cases``, ``make a1-design``
     - writes A1's cases with the patched generator to ``build/a1/cases``, and A1's design
       description to ``build/a1/design.json`` with ``a1_design.py``
   * - ``make a1-synth``
     - synthesizes the patched RTL with the project's flow to ``build/a1/1_synth.v``
   * - ``make a1-bench``
     - builds the patched bench in ``build/a1_bench`` and runs A0's 12 runs on it
   * - ``make a1-function``
     - runs ``signoff run signoff/tile_binner_a1.toml --only lock,design,bench,mutants``
   * - ``make a1-patch-check``, ``make a1-patch-check-selftest``
     - checks that every patch still applies to the committed files, and shows the check
       refusing a changed line

A patch that needs fuzz stops the build. When ``tb/`` or the model changes, you make the patch again
against the new files.

Earlier primitive ready
=======================

The list writer raises its near-full event when it writes a count of ``NEAR_FULL`` or more into a
tile's state word. A1 sets ``NEAR_FULL`` to ``512 - GUARD - 8``, which is 472, so the bank closes, and
``prim_ready`` falls, eight entries earlier than in A0. The fabric's posted-write depth grew by eight
after A0's base layers were released. With the guard budget of the specification unchanged, the
highest count a tile can reach becomes 503 in place of 511.

.. list-table::
   :header-rows: 1

   * - Place
     - A0
     - A1
   * - ``u_list_writer.near_full_reg``, D input
     - ``w_valid & (w_new[9:0] >= 480)``
     - ``w_valid & (w_new[9:0] >= 472)``

Only the compare's constant changes. In bits, 480 needs bit 9, or bits 8 to 5 all set, and 472 needs
bit 9, or bits 8 to 6 set with bit 5 or both bits 4 and 3. Bit 5 of the compare is therefore replaced
by ``bit5 | (bit4 & bit3)``, which takes an inverter and two NAND2 cells, or the equivalent from the
island next to ``near_full_reg`` (``spare_u_list_writer_near_full_*``). The event goes on to bank
control, which closes the bank, and the input stage, which lowers ``prim_ready`` for both paths, as
in A0. No register is added.

Tile index in the seed
======================

A cleared signature word and the check signature's start value become the bank's seed with the tile
index XORed into bits 8:0, so that a list written to the wrong tile's region is caught. Every clean
tile still passes, because the folds and the check start from the same value.

Note that the fold is linear, so the start value drops out of every comparison of a tile's check
with its stored signatures, which both take the count of the tile's state word. A list that the
fabric writes to or reads from the wrong region is therefore caught by its content, as in A0, and the
change alters a verdict only where a signature word is taken from another tile's address inside the
block. The run record *Revision A1, synthesis, bench and mutants* shows this.

.. list-table::
   :header-rows: 1

   * - Place
     - A0
     - A1
     - XOR2
   * - ``u_fold_a``, write data of ``u_sig_a0`` and ``u_sig_a1`` during the sweep
     - ``clear_seed``
     - ``clear_seed ^ {23'd0, clear_tile}``
     - 0, shares fold B's gates
   * - ``u_fold_b``, write data of ``u_sig_b0`` and ``u_sig_b1`` during the sweep
     - ``clear_seed``
     - ``clear_seed ^ {23'd0, clear_tile}``
     - 12, for both folds
   * - ``u_checker.check_sig[8:0]``, D input in ``S_READ``
     - ``disp_seed``
     - ``disp_seed ^ {23'd0, check_tile}``
     - 18, one on each bank's seed gate

The patch puts one XOR per bit at each of the three places. In the layout, synthesis has merged
some of those places, so the ECO places its gates differently: none for fold A, 12 for the sweep of
both folds and 18 for the checker. With the second gates below, change 2 used 30 gates on rel10's A0
and 27 on rel11's, against the specification's limit of 30.

The two folds' sweep counters (``u_fold_a.clear_tile`` and ``u_fold_b.clear_tile``) start together
on ``clear_start`` and count alike, and ``clear_seed`` reaches the sweep selects of all four signature
banks through one buffer tree. One XOR2 per bit, with ``u_fold_b.clear_tile[i]`` as its other input,
therefore sits on the last net of that tree that is common to the four selects and feeds both folds.
The gates come from fold B's island at its sweep selects (``spare_u_fold_b_sweep_*``). Equivalence
proves this with the counters matched.

An ``xor2_1`` drives about 40 fF at ss. Where a select of that net lies more than 60 um from the
selects nearest the island, it gets a second XOR2 of its own, chosen with the wire that it drives
counted four times. On rel10's A0 this was the case for bits 1, 2 and 4, whose fold A select buffer
stood 110 to 140 um west of the island. With one gate for both selects, bit 2's output came to
1.85 ns of slew at ss against the limit of 1.49 ns.

In the checker, synthesis merged the seed select with bank control's ``disp_bank ? seed_copy1 :
seed_copy0``, so the netlist has no ``disp_seed`` net. Each bit takes ``seed_copy0[i]`` and
``seed_copy1[i]`` on a gate of its own in front of ``check_sig[i]``, and each of those two inputs gets
an XOR2 with ``check_tile[i]``, 18 in all. ``check_tile`` is loaded when the request is taken, one
cycle before ``S_READ``, and holds through the retry. The gates come from the checker's island of 20
beside the low ``check_sig`` registers (``spare_u_checker_seed_*``), and each takes ``check_tile[i]``
from the nearest net of its buffer tree whose driver is stronger than drive 1. Bits 31:9 of the seed
and every register are unchanged.

One XOR2 per fold and bit, as the RTL has it, would need 36 gates, more than the specification's 30
for a change.

Weakness. Fold A's sweep now takes fold B's counter, so the two diverse paths share one counter. A
fault in ``u_fold_b.clear_tile`` seeds both folds with the same wrong tile index. The check then
still differs from both stored signatures and the tile is blanked, but the two folds no longer
check each other's counter.
