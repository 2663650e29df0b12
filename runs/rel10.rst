=======================================================
Ring node, input stage and macro derate repairs, rel10
=======================================================

Three defects of the RTL that every revision builds were mended in ``rtl/`` (b909e3e and 19c3549),
and the SDCs now take the SRAM macros' slow corner to the top of the stated ratio. A0 was laid out
again from the mended RTL, A1's ECO was made again on that A0, and B0 was laid out again, all in one
``make -j2 signoff`` from an empty build folder.

Defects and repairs
===================

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Defect
     - Cause and repair
     - Test
   * - A second ring request whose first byte met the first response was consumed with no answer
     - ``header_mode`` gave such a packet ``PKT_DROP``. It now gets ``PKT_DEFER``: its header and
       address are held, and once its last byte is in, its error response goes through the response
       path after the first one.
     - ``ring_reset`` run: PARAMS read, 1 to 12 idle cycles, CTRL read or write. On 927be87 it fails
       at 6 idle cycles; on 19c3549 the error follows the first response at 7 to 9.
   * - A flag-0 primitive that crossed the link as ``BIN_EN`` fell waited until ``BIN_EN`` was set again
     - ``take_in`` needed ``bin_open = any_bin & bin_en``. The input stage now takes primitives on the
       bank state alone, and ``BIN_EN`` only lowers ``prim_ready``.
     - ``config`` run: the primitive offered from three edges before the last ``prim_ready``-high
       cycle to one after. On 927be87 bank 1 is not dispatched in 15,000 cycles (STATUS 0x9a).
   * - A core reset just before the edge that launches an access could give a normal response
     - ``req_toggle``, which the core reset clears, reached ``access_state`` and ``ack_expected``
       through logic only. The ring side now reads it through ``u_req_seen_sync``, and only the
       registered ``launch_pulse`` of the ring reset feeds it, since a ring reset clearing the state
       bits one at a time could decode a launch for an instant.
     - ``make ring-timed``: the ring node in generic gates at 0.1 ns each, ``rst_n`` swept from 0.985
       to 0.010 ns before the launching edge and the next. On 927be87 8 writes are answered 0xC5 at
       0.710 to 0.885 ns; on 19c3549 all 80 points give 0xE5 0x00 0x00. ``make reset-crossings`` lists
       the crossings between the resets on one clock: 3, each with its reason.

The ring's response now starts one ring cycle later than before, well inside the 16 cycles of the
interface. ``make bench`` passes its 12 runs (7.8 s), and sign-off's bench, mutants and coverage pass
at 0cd4a47 (run ``fn24``): mutants 30/30 and 17/20 (survivors 99, 100 and 105, as in release 1.2),
99.43% of lines and 99.08% of branches.

Macro derate
============

The SDCs take the macros' arcs and their setup checks late by 2.1 at ss (2.0 before), the top of the
kit cells' ss-to-tt ratio. The read arc is 0.053 ns later than before and the setup into a macro
0.113 ns larger. The hold checks stay at the typical -0.056 ns: a slower corner only makes them more
negative, and at ff the worst hold into a macro is +0.405 ns (``make macro-hold``, run
``macro_hold_rel10a``), against the 0.028 ns that a macro twice as fast would take. The first form
also took the hold checks early by 0.90, which sign-off's ``sdc`` check reads as help ("the derate
helps, by 10%") although it demands more of a negative hold; it was dropped (98a7b78), and with it
the first run ``rel10a`` stopped after A0's sign-off. The macro clock tolerances were derived from
``rel7`` at the old derate, so ``flow/macro_clock_limits.tcl`` takes 0.06 ns from each read setup and
0.12 ns from each setup into a macro. Every timing figure that touches a macro rests on its typical
view and is an estimate.

First run, rel10a
=================

``rel10a`` is ``make -j2 signoff THREADS=8 B0_THREADS=6`` at 19c3549 in a clone with an empty build
folder. A0 routed with 0 violations and ended at +0.351 ns setup at ss and +0.084 ns hold at ff on
the flow's extraction. Its sign-off passed 26 checks and failed ``sdc``, and the run's A0 half was
stopped while ``drc`` ran. B0 ran to sign-off (``signoff_b0_rel10a``):

.. list-table::
   :header-rows: 1

   * - Figure
     - B0, ``signoff_b0_rel10a``
   * - Setup at ss
     - -0.236 ns, ``u_sig_b1`` ``dout1[2]`` to ``u_fold_b/w_data[23]_reg`` (3 endpoints)
   * - Hold at ff
     - +0.070 ns
   * - Power on the workload
     - 68.55 mW: macros 33.80, clock 22.60, registers 7.37, combinational 4.78
   * - Port-register skew at ss
     - 0.305 ns
   * - Clock-pin slew at tt
     - registers 177.18 ps (``u_ring.line_valid_reg``, 15 pins over 150); gates 350.5 ps
   * - Own clock check at ss
     - fails: 64 registers over 0.5 ns, worst ``u_walk_b/walk_entry[63]_reg`` +0.700 ns

The setup miss is on one cell. The fold read ``dout1`` bit passes the AND-OR gate and a ``buf_16``
that drives seven XOR inputs 470 um away, and reaches ``u_fold_b/_2295_`` (``xnor3_2``) on pin A,
its slowest input, where it takes 1.53 ns. The routed repair passes time the changed nets on Steiner
estimates, which put the second pass at +0.101 ns against -0.236 ns extracted. The final targeted
ECO now swaps XOR and XNOR inputs on a failing path on the extraction (291acdc). On ``rel10a``'s
database the swap of A and B on ``_2295_`` lifts setup at ss to +0.087 ns with hold unchanged (trial
``e3swap_b0``).

Run rel10
=========

``rel10`` is ``make -j2 signoff THREADS=8 B0_THREADS=6`` at 98a7b78 in a fresh clone whose ``build/``
linked to an empty folder. While the routed repair passes ran, the clone was moved to 291acdc, which
adds the input swap to the final targeted ECO; every stage hashes its inputs when it starts, so
both revisions ran that stage as committed there. A1's ECO ran on the new A0 and routed in one
session with 0 router violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - A0 setup at ss / hold at ff (ns)
     - B0 setup at ss / hold at ff (ns)
   * - first routed repair, extracted before
     - +0.016 / +0.073
     - -0.612 / +0.034
   * - second routed repair, extracted before
     - +0.275 / +0.009
     - -0.242 / +0.060
   * - final targeted ECO, extracted before
     - +0.294 / +0.077 (no swap)
     - -0.276 / +0.081; ``u_fold_b/_2295_`` A and B swapped, estimate +0.074
   * - final database, flow's extraction
     - +0.294 / +0.077, 57,869 cells
     - -0.105 / +0.081, 59,727 cells

A0's sign-off (``signoff_rel10``, run first in the make) passed 29 checks and failed ``record``: its
wire length was 3.237e6 um against release 1.2's 3.321e6. ``signoff run --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` renewed A0's rows of
``runs/signoff.csv`` (``rec_a0_rel10``), and a second whole sign-off of the same layout
(``signoff_rel10_final``) gave **SIGNOFF PASS**, 30 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - A1
     - B0
   * - Verdict
     - SIGNOFF PASS (``signoff_rel10_final``)
     - FAIL: 28 pass; antenna, electrical, record fail
     - FAIL: 27 pass; slack and clocks fail, record open
   * - Setup at ss (estimate)
     - +0.294 ns, ``u_sig_b1`` ``dout1[1]`` to ``u_fold_b/w_data[29]_reg``
     - +0.289 ns
     - -0.105 ns, ``u_sig_b1`` ``dout1[3]`` to ``u_fold_b/w_data[23]_reg``
   * - Hold at ff
     - +0.077 ns, ``u_walk_b/slot_entry[3][62]_reg`` to ``walk_entry[58]_reg/SCD``
     - +0.077 ns
     - +0.081 ns
   * - Power (estimate)
     - 147.72 mW: macros 57.04, clock 43.04, registers 41.82, combinational 5.82
     - 147.86 mW
     - 68.57 mW: macros 33.80, clock 22.62, registers 7.37, combinational 4.78
   * - Core port registers at ss
     - 0.301 ns
     - clocks passes
     - 0.295 ns
   * - Clock-pin slew at tt
     - 128.22 ps, a gate of the mask log; registers 106.85 ps
     - clocks passes; 3 pins over slew at ss on a spare XOR of change 2
     - 177.42 ps on ``u_ring.in_data[7]_reg``, 15 pins over 150
   * - IR drop
     - 1.17%
     - 1.17%
     - 0.51%

A0's own checks: scan shift simulation passes on 8 chains, the four-state reset simulation passes 884
checks, the floorplan check passes (3.30% spares, 414 islands, 381 windows of logic), and the clock
check passes at ff but fails at ss: 17 registers lie over 0.5 ns from the mean, the worst
``u_checker.sig_a_word[19]_reg`` at +0.580 ns; the macro room at ss is 0.361 ns rising and 0.256 ns
falling. Shift crossings: worst +6.495 ns setup and +18.604 ns hold at ss, no negative endpoint at
any corner (``crossings_rel10``). The worst hold into a macro at ff is +0.405 ns at
``u_list0.u_sram/din0[27]``.

A1: the spare count passes (change 1 uses 2 spare gates, change 2 uses 27) and the layout XOR through li1 is empty on all 32 layers. Its sign-off fails ``antenna`` on ``clear_seed[6]`` (met5 at ``spare_u_fold_b_sweep_xor_9/A``, ratio 3120 against 2956), which the ECO's three rounds of lifting guide runs left as it was, ``electrical`` on ``spare_u_fold_b_sweep_xor_11/X`` (1.85 ns and 58.5 fF at ss, an xor2_1 that drives a seed bit's long net), and ``record`` (A1's wire length moved with the new A0, and A1's rows are not renewed while it fails).

B0's own checks: scan shift simulation passes on 8 chains, the four-state reset simulation passes 884 checks and the floorplan check passes; the clock check passes at ff and fails at ss, with 74 registers over 0.5 ns from the mean, the worst ``u_walk_b/walk_entry[63]_reg`` at +0.686 ns.

A stray make
============

During A0's sign-off, ``make pin-table`` and ``make spare-map`` were run from the project's checkout
with ``BUILD`` pointed at the run's build folder. The stamps hash their inputs' paths as written, so
the absolute paths differed from the run's relative ones, and the spare map's make began to rebuild
A0 in place: synthesis, floorplan, grid, placement, scan, the tree stage and global route ran again
(09:21 to 09:44) and detailed routing was stopped before it wrote a database. The routed and final
databases that sign-off read are the run's own. The stamps were written again from the run's
checkout with its own paths and dated before the stage outputs, so ``make`` there treats every stage
as up to date. The detailed route's log was overwritten; its figures file (0 router violations)
stands. The record targets now run only inside the checkout that built the folder.
