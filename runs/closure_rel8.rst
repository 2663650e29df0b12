==================================================================
Clock slew, the register window, shift skew and macro tolerances
==================================================================

Run ``rel8`` is the release run of release 1.2, ``make signoff RECORD=--record`` at 8 threads in a
build folder that started empty. It started at de697dc and was stopped three times, each time to fix
a fault that the run itself or a trial had shown, and went on in the same folder at the later commit,
whose stamps reran only the stages after the change (``rel8_part1`` to ``rel8_part3`` in
``runs/runs.csv``). Its last part ran at 65cd496. This record covers the causes and fixes in the order
of the items they answer, with the figures that the flow's own logs gave.

Clock pin slew
==============

Cause. On ``rel7`` the worst register clock pins were the mask log's gated registers,
``u_mask_log.mask_group[2].collect[63]_reg/CLK`` at 147.49 ps at tt against the 150 ps limit. The
clock slew script on ``rel7``'s sign-off layout (``make clock-slew``) gave the nets behind them:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver to farthest pin
     - Worst pin at tt
   * - ``clknet_3_6_0_clk_buffered_regs`` (two clock gates)
     - 790 um
     - 206.7 ps (gate clock pin)
   * - ``clknet_5_15_0_clk_buffered_regs`` (nine clock gates)
     - 300 um
     - 185.2 ps (gate clock pin)
   * - ``clknet_3_3_0_u_mask_log.mask_group[2].collect_clk``
     - 369 um
     - 147.5 ps
   * - ``clknet_3_2_0_u_mask_log.mask_group[2].shown_clk``
     - 378 um
     - 146.1 ps

The tree builder placed the gated branches' leaf buffers 360 to 410 um from their registers, and the
tree stage had moved the clock gates onto trunk nets without a buffer. The tree stage estimates clock
wires on met3, while leaf nets route on met1 and met2 at five times the resistance, so it never saw
these slews. Every clock pin within 200 um of its driver stayed under 110 ps at tt.

Fix (``flow/6_cts.tcl``). A leaf buffer with a clock pin more than 120 um away moves to its pins'
median point, with the tree builder's dummy loads on its net. A clock gate whose tap is over 200 um
away hangs through a buffer beside it, on a tap earlier by that buffer's delay. Any clock pin still
over 200 um from its driver gets a buffer beside it.

Two faults showed in a trial on ``rel7``'s placement (``trial2``) and were fixed before ``rel8`` went
on. Gates buffered only after they had been placed on their taps left their branches up to 0.74 ns
late on the routes. Leaf buffers moved without their dummy loads kept a wire back to the old place,
and the mask log's leaves stayed at 218 ps at ss.

Register window and port registers
==================================

Cause. On ``rel7``'s routes (``arr_ss`` session on sign-off's layout and parasitics) the core
registers spread from 0.487 ns early to 0.482 ns late of the mean at ss. The early tail was the
leaves at the bottom of the middle column and around the checker's verdict registers (up to -0.49
ns, among them ``u_checker.rast_verdict_valid_reg``, the port register that set sign-off's port skew
of 0.463 ns). The late tail was the top-left leaves, hung early by the tree stage over long wires
(+0.38 to +0.48 ns), and the gated log slots and ring hold registers (+0.37 to +0.39 ns). The tree
stage had trimmed early leaves on placement estimates only and left late leaves alone.

Fix (``flow/macro_clock.tcl``, both routed repair passes). Each leaf of the core tree is timed on the
extracted routes. A leaf more than 0.25 ns early at ss gets small clock buffers ahead of its leaf
buffer, enough to bring it to 0.15 ns early. A leaf more than 0.35 ns late moves one or two tree
levels higher, never past a clock gate. The buffer that moves is the highest one that drives the
leaf alone. Within 100 um of the net above's driver it moves onto that net, and further away it
hangs through a new buffer beside that driver. No net above may drive 10 loads or more.

The first version moved every leaf more than 0.25 ns late straight onto the net above
(``rel8_part2``). On ``rel8``'s detailed routes its first pass raised 31 leaves and estimated the
registers at -0.283 to +0.221 ns of the mean. On that pass's routes the second pass found -0.391 to
+0.753 ns. ``clknet_5_11_0_clk_buffered_regs`` had gone from 9 to 23 loads, and the top-left leaf
378 had brought its 1.4 mm wire onto it, so leaves below it that nothing had moved came 0.4 to 0.5
ns late. The step times a changed net on its Steiner estimate, which did not show this. The run was
stopped and the pass redone with the rules above, which add no long wire to a shared net: on the same
routes the step then gave -0.288 to +0.354 ns (estimate) with 10 leaves raised.

Stale clock wires
=================

``unroute_changed`` in ``flow/routed_repair.tcl`` now also unroutes every net that a changed or
removed instance was on before, where that net still exists. Each pass prints how many nets it
unrouted only because a pin had left them.

Shift crossings
===============

The shift SDC now times both directions between ``clk`` and ``ring_clk`` with 1.5 ns of setup and
hold uncertainty. On ``rel7``'s layout, one corner a session (``h_shift`` sessions, then
``so_timing_shift_rel7``):

The first try repaired every failing crossing in the tree stage (``cts_trial1``). The shift hold
repair resized 36 cells on the ring's access paths and broke their functional bound of 12.307 ns by
0.42 ns at ss, while ``scan_out[7]`` still missed hold by 1.04 ns. The functional crossings'
D and clock-gate enable pins capture nothing while ``scan_en`` is 1, so the shift SDC now takes them
off the hold check, and the integration notes ask for one clock at a time in capture. Chain 7 ended
on a ring register whose scan output is timed on the core clock, so the scan stage now closes a
chain that ends in the ring domain with a lockup latch (``scan_lockup_7_1``). The scan shift
simulation then read chain 7 as one flop longer, because it strobed ``scan_out`` at the falling edge,
where that latch opens. It now strobes 10 ns before the rising edge, as the shift SDC's output delay
has it.

Figures of the flow on the way
==============================

From ``rel8``'s stage logs at 65cd496 (estimates are the repair passes' own timing of changed nets on
Steiner trees; the rest is on extracted routes):

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers from the mean at ss
     - Worst register clock pin slew at ss
     - Setup at ss / hold at ff
   * - ``rel7``, sign-off layout (ad hoc session)
     - -0.487 to +0.482 ns
     - 230.0 ps (147.5 ps at tt)
     - +0.229 / +0.079 ns (sign-off)
   * - ``rel8`` tree stage (placement estimate)
     - 0 registers over 0.30 ns early, 102 over 0.30 ns late (221 in ``rel7``)
     -
     - +0.140 / +0.100 ns
   * - first pass, before / after its leaf step
     - -0.448 to +0.736 / -0.288 to +0.354 ns (estimate)
     - 162.7 ps (estimate)
     - +0.146 / +0.000 ns before, +0.348 / +0.101 ns estimated after
   * - second pass, before / after its leaf step
     - -0.348 to +0.960 / -0.342 to +0.723 ns (estimate)
     - 162.7 ps (estimate)
     - +0.298 / +0.085 ns before, +0.298 / +0.100 ns estimated after
   * - final targeted ECO, on the second pass's extraction
     - latest register +0.447 ns (``u_checker.near_sig_a[27]_reg``) once seven spares moved
     -
     -

The late registers after the second pass were spare flops on the top edge, behind buffers that the
tree stage had given pins far from their leaf buffer: ``spare_x2_y17_dff`` stood at +0.826 ns and
three more at +0.65 ns. The final targeted ECO moved spares only from +0.495 ns and within 300 um,
left two at +0.601 ns, and then stopped on the two near-buffer nets that the moves had left without
a load (``rel8_part3``). It now moves spares from +0.40 ns, to the best of the ten nearest leaves
within 400 um, and removes the buffers that drove a moved spare alone. On the second pass's
extraction that brought every spare within +0.339 ns (estimate).

Sign-off of A0
==============

``signoff_rel8`` at 65cd496 gave **SIGNOFF FAIL**, 27 checks passed. The one that failed::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: scan_lockup_7_1 (ring_clk) to scan_out[7] (core_clk)
    fail static/u_ring_reset_sync.reset_stage2_reg: u_ring_reset_sync.reset_stage2_reg, scan_out: matches no crossing

The static entry named the ring reset synchronizer's last stage as the driver of ``scan_out[7]``,
which the new closing latch now is. 9ab4b3c names the latch, and sign-off's crossings check alone on
``rel8``'s layout then passes 9 of 9 (``so_cross_rel8``). The rest, from ``signoff_rel8``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel7``
     - ``rel8``
   * - Setup at ss
     - +0.229 ns
     - +0.282 ns
   * - Hold at ff (func and shift)
     - +0.079 ns
     - +0.069 ns
   * - Worst register clock pin at tt (limit 150 ps, target 135 ps)
     - 147.49 ps
     - 133.81 ps (``spare_x5_y12_dff``)
   * - Core port registers from the mean, ss / tt / ff (target 0.40 ns at ss)
     - 0.463 / 0.254 / 0.183 ns
     - 0.297 / 0.176 / 0.119 ns
   * - Power on the workload
     - 146.56 mW
     - 148.37 mW
   * - Cells placed, area
     - 59,547, 759,511 um2
     - 59,944, 761,107 um2

The clock-pin slew meets its target by 1.2 ps, less than the 2 ps that detailed routing moved it
between two machines on release 1.1. The worst pin is a spare flop that the final ECO moved to a leaf
further away.

Not run, at the time of this record: The own checks ran in ``make signoff`` after A0's sign-off and passed (``own_rel8``): scan shift
through 8 chains, four-state reset, floorplan and spares (414 islands, 3.27%), and the clock check at
ss and ff, where every core register lies within 0.5 ns of the mean (spread 0.718 ns at ss) and the
least macro room is 0.343 ns rising and 0.342 ns falling at ss. Not run, at the time of this record:
A1's sign-off (running), the
shift crossings after the new SDC on ``rel8``, the worst-path tables (``make release-paths``), the
clock-pin slew at each corner (``make clock-slew``), the views and the repeatability comparison on
``rel8``.
