=============================
Release run of A0 and A1, rel7
=============================

The release run ``rel7`` rebuilt A0 from synthesis to GDS at 8 threads, on a new machine, in a build
folder that started empty. Its last flow change is in afca1de; ``make finish`` at the commit that
carries this record reruns none of its stages. ``make a1-layout`` then built A1 on it (run ``a1_rel7``).
``signoff run signoff/tile_binner.toml --record`` (run ``signoff_rel7``) and ``signoff run
signoff/tile_binner_a1.toml --record`` (run ``signoff_a1_rel7``) judged them, and ``make own-checks``,
``make spare-count``, ``make layout-xor`` and ``make views`` ran on the same databases. These are the
steps of ``make signoff``, run one by one so that the two sign-offs could overlap.

What changed against the flow of ``rel6``
=========================================

The causes, fixes and before-and-after figures are in ``runs/closure_rel7.rst``.

- Both routed repair passes bring the macro clock pins to their offsets on the extracted routes
  (``flow/macro_clock.tcl``).
- A cell that stops the router with DRT-1231 in a packed row is legalized with its own place held.
- A final targeted ECO (stage ``8_eco3``) splits long nets over their slew or capacitance limit on the
  second pass's extraction and moves a spare flop off the clock window's late edge; ``9_finish`` opens
  it.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - Hold WNS at ff (ns)
     - Other figures
     - Time
   * - placement
     - -0.473
     -
     - overflow 0, 414 window islands, spares 3.60%, 46.50% over the L (as ``rel6``)
     - 6 min
   * - scan, clock tree
     - +0.126
     - +0.100 (shift +0.100)
     - 6 macro clock pins outside the tree's 0.1 ns tolerance on estimates (as ``rel6``)
     - 2 and 5 min
   * - global route
     - -0.098
     - +0.012
     - overflow 0, 4 antenna nets left (as ``rel6``)
     - 3 min
   * - detailed route
     - +0.189 (extracted)
     - +0.016 (extracted)
     - 0 router violations, 15 trunk nets lifted, antenna nets by round 63/5/1/0
     - 34 min
   * - routed repair, first pass
     - +0.141 (estimated)
     - +0.100 (estimated)
     - macro clock pins: worst share of tolerance 1.09 to 0.37 (8 pins, 18 steps); 248 slew and 16
       capacitance violators before; 135 macro inputs buffered; 2,605 nets routed again; DRT-1231 on
       ``u_ring.staging[9]_reg``, moved, second route session; antenna nets by round 36/6/3/1/0;
       0 router violations
     - 30 min
   * - routed repair, second pass
     - +0.044 before, +0.216 estimated after
     - +0.074 before
     - macro clock pins 0.87 to 0.35 (4 pins, 6 steps); 13 slew violators before, 0 estimated after;
       10 macro inputs buffered; 865 nets routed again; antenna nets 3/0; 0 router violations
     - 11 min
   * - final targeted ECO
     - +0.229 before and after (estimated)
     - +0.079
     - 12 slew violators before (all on ``net7718``), net split by one buffer; one spare flop moved to
       another leaf; 4 nets routed again; 0 router violations, 0 antenna nets
     - 1 min, route 4 min
   * - finish (extracted)
     - +0.229
     - +0.079
     - 59,547 cells, 759,511 um2; no slew, capacitance or fanout violator
     - 1 min, and the GDS

Sign-off
========

A0 (``signoff_rel7``, 23 minutes, of which DRC took the last 10)::

    SIGNOFF PASS tile_binner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.22901 hold_slack_ns=0.07871 power_mw=146.56 cell_area_um2=7.5951e+05

Hold is worst at ff, +0.079 ns in both modes (+0.169 ns at tt, +0.450 ns at ss); electrical passes 19 of
19 items, with no slew or capacitance pin over its limit.

Two earlier sign-offs of this run's databases were stopped and are not recorded: one after the second
routed repair pass failed electrical on ``net7718`` (12 pins over 1.5 ns at ss), and one after the first
version of ``8_eco3`` failed routing on the short that a moved spare flop's old leaf left at its pin
(``runs/closure_rel7.rst``).

A1 (``signoff_a1_rel7``, 24 minutes)::

    SIGNOFF PASS tile_binner_a1: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: setup_slack_ns=0.22888 hold_slack_ns=0.083222 power_mw=146.7

Both pass equiv, crossings, bench, coverage, mutants, gatesim (24 of 24), clocks, slack, electrical,
antenna, routing, ir, power, lvs and drc; A1 passes frozen too. A1's ECO (``a1_rel7``) wired 29 spares
(change 1: 2, change 2: 27, from the fold B sweep and check signature XOR islands), routed in one session
with 0 router violations, and left 0 antenna nets after its second route and no li1 change (two of A0's
li1 pads restored).

Own checks and A1's targets
===========================

- Scan shift simulation: all 8 chains pass.
- Four-state reset simulation: passes, 884 checks.
- Floorplan and spares: every target met; 378 windows of logic, 414 islands, spares 3.27% of the
  standard-cell area, 48.2% over the L.
- Clock check: passes at ss and ff. At ss every core register lies within 0.5 ns of the mean (latest
  +0.491 ns, spread 0.978 ns) and every macro pin within 0.09 ns of its offset; at ff the spread is
  0.381 ns and every macro pin within 0.05 ns of its offset (``own_rel7``; the table is in
  ``runs/closure_rel7.rst``).
- Self-tests: each own check, the spare count and the layout XOR fail on their bad inputs
  (``make own-checks-selftest spare-count-selftest layout-xor-selftest``). The spare count self-test had
  stopped on an island name that no longer exists and is fixed in afca1de.
- ``make spare-count``: change 1 uses 2 spare gates, change 2 uses 27 (limit 30): PASS.
- ``make layout-xor``: no difference on the 32 layers through li1: PASS.

Views
=====

``make views`` built both revisions' hand-off views (run ``views_rel7``), each Liberty corner in a session
of its own. The mean insertion delays are in the integration notes: ``clk`` 4.328 / 2.449 / 1.626 ns and
``ring_clk`` 4.588 / 2.498 / 1.629 ns at ss / tt / ff on A0, and A1 within 0.005 ns of them.

Worst remaining paths
=====================

At ss the worst setup slack is +0.229 ns in A0 and A1 (sign-off). The worst hold is at ff, +0.079 ns in
A0 and +0.083 ns in A1.
