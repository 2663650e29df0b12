==============================
Release run of A0 and A1, rel9
==============================

The release run ``rel9`` is ``make signoff RECORD=--record THREADS=8`` in a fresh clone of the
repository whose ``build/`` linked to an empty folder. It started at 9f1787e. While detailed routing
ran, the clone was moved to 2ac286d, which changes the final targeted ECO's choice of leaf for a late
spare flop, a message of the routed leaf step and a figure of the own clock check. No stage that had
run by then reads those files, and every later stage hashed its inputs when it started, so the run
is that of 2ac286d from an empty folder. It ended with exit code 0 after 10,340 s (2 h 52 min): GDS
after 2 h 02 min, then A0's sign-off, the own checks, A1's ECO, A1's sign-off, the spare count and
the layout XOR. ``make views`` ran afterwards on the same databases (run ``views_rel9``, 627 s).

Sign-off
========

- A0: **SIGNOFF PASS** for ``tile_binner``, 28 checks passed (run ``signoff_rel9``, recorded in
  ``runs/signoff.csv``).
- A1: **SIGNOFF PASS** for ``tile_binner_a1``, 29 checks passed, equivalence against its own synthesis
  and the frozen check included (run ``signoff_a1_rel9``, recorded).
- Not applicable in both: ``lock``, because the clone stood outside the project's workspace and had no
  locked limits beside it, so sign-off compared nothing. ``signoff run --only lock`` in the project's
  checkout at 2ac286d passed 2 of 2 for each configuration (run ``so_lock_rel9``); the configuration files are the same at both places. Also not applicable:
  ``rebuilt``, ``levels``, ``faults`` and ``record`` (figures written, nothing to compare), and for A0
  ``frozen`` (A0 freezes nothing).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (``signoff_rel9``)
     - A1 (``signoff_a1_rel9``)
   * - Setup slack at ss
     - +0.320 ns, ``u_sig_b1`` ``dout1[25]`` to ``u_fold_b/w_data[20]_reg``
     - +0.307 ns
   * - Hold slack at ff, both modes
     - +0.055 ns, ``u_mask_log.mask_group[0].collect[6]_reg`` to ``shown[6]_reg``
     - +0.054 ns
   * - Worst clock-pin slew at tt
     - 113.79 ps, ``spare_x28_y6_dff/CLK``
     - clocks passes
   * - Core port registers from the mean at ss, tt, ff
     - 0.358, 0.212, 0.137 ns
     - clocks passes
   * - Power on the workload
     - 148.58 mW
     - 148.72 mW
   * - Cells placed, cell area
     - 59,984, 761,394 um2
     - unchanged (no cell added, moved or resized)
   * - IR drop, drc, lvs, antenna, router
     - 1.23%, 0, clean, clean, 0 violations
     - pass

Own checks (the same run): scan shift simulation of 8 chains passes, four-state reset simulation
passes 884 checks, the floorplan check passes (382 windows of logic, 414 spare islands, spares 3.26%
of the standard-cell area, 48.2% over the L), the clock check passes at ss and ff, A1's spare count
passes (change 1 uses 2 spare gates, change 2 uses 27) and A1's layout XOR through li1 is empty on
all 32 layers. A1's ECO routed in one session with 0 router violations and 0 antenna nets.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - Hold WNS at ff (ns)
     - Other figures
     - Ended
   * - synthesis to placement
     - -0.473
     -
     - overflow 0, spares 3.60%, 414 islands, 46.50% over the L
     - 9 min
   * - scan, clock tree
     - +0.242
     - +0.100 (shift +0.100)
     - 52,421 cells
     - 2 and 5 min
   * - global route
     - -0.382
     - +0.103
     - overflow 0, 4 antenna nets left
     - 4 min
   * - detailed route
     -
     -
     - 0 router violations, antenna nets by round 61/8/1/0
     - 38 min
   * - routed repair, first pass
     - +0.125 before, +0.354 after (estimate)
     - +0.001 before, +0.102 after (estimate)
     - leaf step: registers -0.461..+0.721 ns to -0.287..+0.370 ns of the mean at ss (estimate),
       148 early leaves delayed, 9 late leaves raised; 2,930 nets routed again, 6 of them only
       because a pin left them
     - 33 min
   * - routed repair, second pass
     - +0.385 before, +0.385 after (estimate)
     - +0.085 before, +0.101 after (estimate)
     - leaf step: -0.362..+1.039 ns to -0.339..+0.344 ns (estimate), 8 leaves raised; 1,258 nets
       routed again, 3 only because a pin left them
     - 21 min
   * - final targeted ECO
     - +0.320 (extracted)
     - +0.055 (extracted)
     - 9 spare flops moved from +0.400..+0.496 ns, all within the 350 um span; 12 late functional
       registers (+0.401..+0.496 ns, ``u_checker.near_sig_a``) left; 12 nets routed again
     - 8 min
   * - finish and GDS
     - +0.320
     - +0.055
     - 59,984 cells
     - 1 min

Figures of the release items
============================

Clock-pin slew (target 135 ps at tt)
------------------------------------

``make clock-slew`` timed every clock pin on the sign-off's own layout and parasitics, one corner a
session. The worst pin at each corner is the spare flop ``spare_x28_y6_dff`` on
``clknet_leaf_421_clk_buffered_regs``, which no stage moved: **173.36 ps at ss, 113.79 ps at tt, 82.88
ps at ff**. Sign-off's own item gives 113.79 ps at tt. The target is met by 21.2 ps.

The final targeted ECO's leaf choice was tried on ``rel8``'s second pass before this run (trial
``eco3_span_rel8``): with the choice that ``rel8`` used, the three leaves that took spares were the
three worst clock nets (133.8, 121.6 and 113.1 ps at tt, spans of 567, 474 and 443 um), and with the
span rule the worst was 121.6 ps. In ``rel9`` every moved spare stays within the 350 um span.

Port-register skew and the register window
------------------------------------------

Sign-off's clocks check gives the core port registers within **0.358 ns** of the mean at ss
(``u_setup_b/product[3].held.value[0]_reg``, late), 0.212 ns at tt and 0.137 ns at ff. The target of
0.40 ns at ss is met by 42 ps.

The own clock check gives the register farthest from the mean at ss as
``u_checker.near_sig_a[24]_reg`` at **+0.490 ns** (window figure ``core_clk_slow_window_ns``), with
the spread from -0.327 to +0.490 ns. The own check's 0.5 ns window passes, but the release target of
0.45 ns is **missed by 40 ps**. On the second pass's estimate the step had brought every register to
+0.344 ns; the routes put the ``u_checker.near_sig_a`` leaves 0.15 ns later. The same registers
stood at +0.426 ns in ``rel8`` and +0.429 ns in the trial on ``rel8``. What limits it is the routed
leaf step's Steiner estimate of the nets it changes; the final targeted ECO moves only spares, since
an earlier clock on a functional register costs hold on its fanout, which that stage doesn't repair.

Macro clock pins at ss: every pin within its derived tolerance, rising and falling (rise room 0.351 ns,
fall room 0.348 ns; ff 0.241 and 3.436 ns).

Shift crossings (review case 12)
--------------------------------

``make shift-crossings`` times every crossing between ``core_clk`` and ``ring_clk`` in shift on a
sign-off's layout, one corner a session. "Before" is release 1.1's shift constraints on release 1.1's
layout (``signoff_rel7``, run ``crossings_rel7``); "after" is this release's constraints on this
release's layout (run ``crossings_rel9``). Worst slack in ns, ss / tt / ff:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Before (release 1.1)
     - After (release 1.2)
   * - ring to core, setup
     - +27.439 / +28.609 / +29.025 (153 endpoints)
     - +6.478 / +7.511 / +7.870 (153 endpoints, ``scan_lockup_7_1`` to ``scan_out[7]``)
   * - ring to core, hold
     - +0.979 / +0.352 / +0.159 (153 endpoints, ``u_ring.access_data[7]_reg`` to ``staging[7]_reg/D``)
     - +19.958 / +19.196 / +18.946 (1 endpoint, ``scan_lockup_7_1`` to ``scan_out[7]``)
   * - core to ring, setup
     - +15.960 / +17.072 / +17.551 (11 endpoints)
     - +16.107 / +17.160 / +17.616 (11 endpoints)
   * - core to ring, hold
     - +3.023 / +0.804 / +0.100 (11 endpoints)
     - +19.236 / +18.983 / +18.891 (1 endpoint, ``scan_lockup_7_0`` to the ring's reset synchronizer SCD)

The hold endpoints that drop out are the functional D and clock-gate enable pins, which the shift
constraints take off the hold check, since nothing captures there in shift. Timed with release 1.1's
constraints on this release's layout (run ``crossings_old_sdc_rel9``), those pins show what they
would need: core to ring hold -1.554 / -1.501 / -1.516 ns (``u_ring.ack_toggle_reg`` to
``u_ring.u_ack_sync.sync_stage1[0]_reg/D``), ring to core hold +0.490 / +0.108 / +0.029 ns. Their
functional hold passes at every corner in sign-off. This is why a capture cycle must pulse one clock
at a time (integration notes, *Scan shift*).

Worst paths
===========

The tables are the output of ``make release-paths RECORD_RUN=signoff_rel9`` (``scripts/release_paths.py``)
on the sign-off run. What limits each row and what would be tried next follow each table.

.. list-table:: Worst setup endpoints, func at ss_100C_1v60 (signoff_rel9)
   :header-rows: 1

   * - 
     - Start
     - End
     - Slack (ns)
     - Check
     - Class
     - Cells
   * - 1
     - ``u_sig_b1.u_sram/dout1[25]``
     - ``u_fold_b/w_data[20]_reg/D``
     - +0.3203
     - setup, ``core_clk``
     - macro to register D
     - 10
   * - 2
     - ``u_sig_b1.u_sram/dout1[17]``
     - ``u_fold_b/w_data[11]_reg/D``
     - +0.3838
     - setup, ``core_clk``
     - macro to register D
     - 11
   * - 3
     - ``u_sig_b1.u_sram/dout1[17]``
     - ``u_fold_b/w_data[6]_reg/D``
     - +0.3963
     - setup, ``core_clk``
     - macro to register D
     - 10
   * - 4
     - ``u_sig_b1.u_sram/dout1[21]``
     - ``u_fold_b/w_data[24]_reg/D``
     - +0.4388
     - setup, ``core_clk``
     - macro to register D
     - 10
   * - 5
     - ``u_sig_b1.u_sram/dout1[20]``
     - ``u_fold_b/w_data[4]_reg/D``
     - +0.4780
     - setup, ``core_clk``
     - macro to register D
     - 10

All five are fold B's read loop: the macro's read data launches on the falling edge, passes its read
buffer and the bank select (``a22oi_4``), and the select's output then drives 283 fF of XOR-tree
inputs through two repair buffers (``u_fold_b/place5908``, 0.84 ns, and ``place5907``, 0.96 ns), whose
slow edges cost the first XOR level a further 0.54 ns. In ``rel7`` the same loop of fold A held the
worst five. Next: give each XOR tree its own copy of the bank select beside the tree in the routed
repair, so that no select drives more than one tree, and use ``xnor2_2`` in the first level.

.. list-table:: Worst hold endpoints, func at ff_n40C_1v95 (signoff_rel9)
   :header-rows: 1

   * - 
     - Start
     - End
     - Slack (ns)
     - Check
     - Class
     - Cells
   * - 1
     - ``u_mask_log.mask_group[0].collect[6]_reg/Q``
     - ``u_mask_log.mask_group[0].shown[6]_reg/D``
     - +0.0546
     - hold, ``core_clk``
     - register to register D
     - 0
   * - 2
     - ``u_setup_b/box_entry[63]_reg/Q``
     - ``u_setup_b/issue_entry[63]_reg/D``
     - +0.0564
     - hold, ``core_clk``
     - register to register D
     - 0
   * - 3
     - ``u_mask_log.mask_group[0].collect[18]_reg/Q``
     - ``u_mask_log.mask_group[0].shown[18]_reg/D``
     - +0.0590
     - hold, ``core_clk``
     - register to register D
     - 0
   * - 4
     - ``u_mask_log.mask_group[0].collect[0]_reg/Q``
     - ``u_mask_log.mask_group[0].shown[0]_reg/D``
     - +0.0591
     - hold, ``core_clk``
     - register to register D
     - 0
   * - 5
     - ``u_mask_log.mask_group[0].collect[2]_reg/Q``
     - ``u_mask_log.mask_group[0].shown[2]_reg/D``
     - +0.0593
     - hold, ``core_clk``
     - register to register D
     - 0

The worst hold endpoints in shift at ff are the same five with the same slacks (the table of the
script's output for shift is identical and not repeated here). Each is a direct hop with no delay
cell whose capture clock comes late: the mask log's ``shown`` registers take their clock through the
``shown`` gate and two delay buffers that the second pass's leaf step put ahead of an early leaf
(``..._shown_clk_leaf2_0`` and ``_1``), 0.234 ns after the ``collect`` registers' clock at ff. The
second pass repaired hold to +0.101 ns on its estimate, and the routes gave +0.055 ns. Limited by
repair: the pass's 0.1 ns hold margin on an estimate that routing moved by 46 ps. Next: let the leaf
step time hold from the other branches into a leaf before it delays it, or give the second pass a
larger hold margin on direct hops.

The worst clock-pin slew at each corner is given above; the tables of pins by kind (register, macro,
gate) are in the script's output, which this record does not repeat.

Repeatability
=============

``rel8`` and ``rel9`` ran the same flow on the same machine at 8 threads, except the final targeted
ECO's leaf choice. Their databases are byte-equal through placement, and the logs of scan, the tree
stage and global route agree line for line, but detailed routing took another course (the track
assignment's wire count is the first figure that differs), so the runs do not repeat exactly even on
one machine. The signed-off figures moved between them as follows (``signoff_rel8`` against
``signoff_rel9``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel8``
     - ``rel9``
     - Moved
     - Margin in ``rel9``
   * - Setup slack at ss
     - +0.282 ns
     - +0.320 ns
     - 0.038 ns
     - 0.320 ns
   * - Hold slack at ff
     - +0.069 ns
     - +0.055 ns
     - 0.014 ns
     - 0.055 ns
   * - Slew of ``spare_x28_y6_dff`` at tt (moved by neither run)
     - 106.8 ps
     - 113.8 ps
     - 7.0 ps
     - 21.2 ps to 135 ps
   * - Core port registers at ss
     - 0.297 ns
     - 0.358 ns
     - 0.061 ns
     - 0.042 ns to 0.40 ns
   * - Register window at ss (own check)
     - 0.426 ns
     - 0.490 ns
     - 0.064 ns
     - -0.040 ns to 0.45 ns

Between machines, ``rel7`` and the rebuild of release 1.1 moved setup by 0.032 ns, hold by 0.019 ns,
clock slew at tt by 2 ps and port skew by 0.001 ns; ``rel6`` and ``rel7`` differ in flow and are not
a measure of spread. The clock-slew margin (21.2 ps) is three times the largest spread seen (7.0 ps).
The port-skew margin (42 ps) is less than the 61 ps that it moved between ``rel8`` and ``rel9``, and
the register window misses its target. Both are listed open in the README.
