=============================
Release run of A0 and A1
=============================

The release run ``rel6`` rebuilt A0 from synthesis to GDS at 8 threads, in a build folder that
started empty, with the flow that is committed at 014c72a (the flow files did not change after it;
``make finish`` at 4d53ffb reruns none of ``rel6``'s stages). ``make a1-layout`` then built A1 on it
(run ``a1_rel6``). ``signoff run signoff/tile_binner.toml --record`` (run ``signoff_rel6``) and
``signoff run signoff/tile_binner_a1.toml --record`` (run ``signoff_a1_rel6``) judged them, side by side,
and ``make own-checks``, ``make spare-count``, ``make layout-xor`` and ``make views`` ran after. These are
the steps of ``make signoff``, run one by one so that the two sign-offs could run at once.

What changed against the flow of ``rel5``
=========================================

- A second routed repair pass (stage ``8_eco2``) repairs the first pass's routes on their own
  extraction (``runs/closure_eco2.rst``).
- Each pass routes in detail in a session of its own, and a stop on a pin without access point
  (DRT-1231) moves that cell and goes on in a new session. No route stopped in ``rel6``.
- The XOR islands for A1 stand at the cells that A1's gates feed, not at the tile counters.
- A1's route resumes in a new session after such a stop, and takes the tile index from a net of its
  tree whose driver is stronger than drive 1.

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
     - overflow 0, 414 window islands and 4 XOR islands, spares 3.60%, 46.50% over the L
     - 8 min
   * - scan, clock tree
     - +0.126
     - +0.100 (shift +0.100)
     - 6 macro clock pins outside the tree's 0.1 ns tolerance on estimates
     - 2 and 4 min
   * - global route
     - -0.098
     - +0.012
     - overflow 0, 4 antenna nets left
     - 3 min
   * - detailed route
     - +0.131 (extracted)
     - -0.001 (extracted)
     - 0 router violations, 15 trunk nets lifted, antenna nets by round 66/6/3/0
     - 30 min
   * - routed repair, first pass
     - +0.131 (estimated)
     - +0.100 (estimated)
     - 224 slew and 18 capacitance violators before; 135 macro inputs buffered; 2,723 nets routed again;
       antenna nets by round 22/5/2/4/1, 0 after one lift round; 0 router violations
     - 28 min
   * - routed repair, second pass
     - +0.088 before, +0.194 estimated after
     - +0.098 before
     - 42 slew and 2 capacitance violators before, 0 estimated after; 9 macro inputs buffered; 702 nets
       routed again; antenna nets 3/0; 0 router violations
     - 9 min
   * - finish (extracted)
     - +0.145
     - +0.102
     - 59,497 cells, 759,343 um2; no slew, capacitance or fanout violator
     - 1 min, and the GDS

Sign-off
========

A0 (``signoff_rel6``, 29 minutes, of which DRC took the last 11)::

    SIGNOFF PASS tile_binner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.14528 hold_slack_ns=0.075602 power_mw=146.54 cell_area_um2=7.5934e+05

A first sign-off of the same database failed only because the pending list still held the slack and
electrical rows of ``rel5``, under which nothing failed any more ("remove the row"). The rows were
removed and the sign-off run again; the run above is that second one.

A1 (``signoff_a1_rel6``, 30 minutes)::

    SIGNOFF PASS tile_binner_a1: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: setup_slack_ns=0.14552 hold_slack_ns=0.07955 power_mw=146.68

Both pass equiv, crossings, bench, coverage, mutants, gatesim (24 of 24), clocks, slack, electrical,
antenna, routing, ir, power, lvs and drc; A1 passes frozen too.

Own checks and A1's targets
===========================

- Scan shift simulation: all 8 chains pass.
- Four-state reset simulation: passes, 884 checks.
- Floorplan and spares: every target met; 378 windows of logic, 414 islands, spares 3.27% of the
  standard-cell area, 48.2% over the L.
- Clock check: passes at ff. At ss every core register lies within 0.5 ns of the mean (spread 0.973 ns),
  but ``u_list0.u_sram/clk0`` and ``clk1`` stand 0.290 and 0.263 ns ahead of the register mean where
  0.0 ns within 0.25 ns is wanted. The tree stage taps the macro pins on estimated arrivals (there
  ``clk0`` was already -0.10 ns, outside its 0.1 ns tolerance), and no later stage taps again on the
  routed tree. This stays in ``signoff/pending``; sign-off's setup and hold pass on these pins.
- ``make spare-count``: change 1 uses 2 spare gates, change 2 uses 27 (limit 30): PASS.
- ``make layout-xor``: no difference on the 32 layers through li1: PASS.

Worst remaining paths
=====================

At ss the worst setup slack is +0.145 ns in A0 and A1 (sign-off). The worst hold is at ff in the shift
mode, +0.076 ns in A0 and +0.080 ns in A1; in the functional mode it is +0.102 and +0.103 ns at ff.

Views
=====

``make views`` built both revisions' hand-off views (run ``views_rel6``), each Liberty corner in a session
of its own. The mean insertion delays are in the integration notes.
