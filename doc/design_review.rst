=========================
Tile binner design review
=========================

The plan was reviewed before any design work, from the requirements and the plan alone. Every
finding below came with a concrete failing case, and the plan was changed wherever a fix is given. A
later change of the architecture was reviewed in the same way, and its cases are in the second table.
A bench run is named by its plusargs, and a flow run by its stage.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 1
     - The same-tile bypass compared tiles only. The last primitive of one frame and the first of the
       next hit tile 7 two cycles apart, so the new bank's first update took the old bank's state and
       count, and the tile was blanked at dispatch. The hand-off also waited for both folds to go
       idle, which never happens while the next frame streams in.
     - high
     - Every pipeline entry carries its bank, and both bypass stages compare bank and tile. Drain
       counts are kept for each bank.
     - ``+test=back_to_back`` (bank switches on one tile one and two cycles apart in the folds and
       the list writer), ``+test=held_acks`` (drain with acknowledgements held) and the
       fold-pipeline model, all pass
   * - 2
     - The clear sweep started once the last request had been taken. With tile 0 as the last request,
       the sweep wrote word 0 before the checker read it, and tile 0 passed as an empty list. A retry
       of a low tile raced in the same way.
     - high
     - The bank is cleared only after the last request's final verdict and the return of all its list
       reads.
     - ``+test=retry_last`` (also with the last request's retry held in the forward buffer) and the
       bank hand-off model, both pass
   * - 3
     - The signature macros were rotated by 90 degrees. Their met4 supply stripes then ran parallel to
       the met5 straps, and four macros had no supply connection.
     - high
     - Every macro is placed in R0 or MX, the signature pairs are stacked against the top edge, and the
       floorplan was derived again.
     - Floorplan check in CI (orientation of every macro) passes; sign-off's grid and macros checks
       pass on the routed design (run ``signoff_r1``)
   * - 4
     - The fold-loop budget left out the write register's setup (0.46 ns at ss), the 5% derate and a
       realistic slow read time for a macro with a typical view only. With the bypass select in front
       of the XOR trees the loop had -0.1 to -0.4 ns of slack before wiring.
     - high
     - The read data of the entry's bank passes one AND-OR gate at the read pins into one XOR tree a
       bit, and the bypass and entry terms join the trees as an early leaf from registers, so no
       select follows the trees. The seed select stays outside the loop. The SDC derates the macros'
       arcs and setup checks late by 2.1 at ss, and the figures are marked as estimates.
     - Placement runs ``place_rtl1`` to ``place_rtl4``: the loop is the worst path at -0.565 ns at
       ss after placement (617b555) and -0.145 ns after the clock tree and its repair. Sign-off
       timing after routing: see the run records
   * - 5
     - A core reset alone came while posted writes were unacknowledged and a read burst was half
       delivered. Acknowledgements arriving during and after the reset wrapped the outstanding count
       and deadlocked the hand-off, and the held beats were taken as the next tile's list.
     - high
     - The fabric's end of both list streams is reset with ``rst_n``, an integration requirement, so
       nothing owed before a core reset arrives after it.
     - ``+test=core_reset``, passes
   * - 6
     - The seed and the list bases were read live. Binning started with the reset seed before the
       software's seed was written, so every tile of that bank failed and was blanked. A write in
       mid-frame had the same effect.
     - high
     - ``BIN_EN`` (reset 0) holds ``prim_ready`` low, every bank latches its seed and list base at its
       clear, and a multi-byte register changes only on its highest byte.
     - ``+test=config``, passes
   * - 7
     - A core reset in mid-frame restarted the sequence numbers while the geometry stage went on, so
       the rest of the frame pointed at the wrong parameter-buffer entries and still passed every
       check.
     - high
     - After a core reset, primitives are dropped up to and including the next flag-0 primitive. The
       drop is counted in ``DROP_COUNT`` and the lost frame is logged.
     - ``+test=core_reset``, passes
   * - 8
     - A near-full event among the last ``GUARD`` primitives of a frame closed a complete frame as
       partial, and the next frame was then dispatched as its continuation.
     - high
     - A bank's partial flag is decided once it has drained. It is partial only if no flag-0 primitive
       was accepted into it.
     - ``+test=overflow``, passes
   * - 9
     - The specification's limit of 70,000 cells lets a netlist of up to 105,000 cells pass the size
       check, three times the estimate.
     - high
     - None. The limit is a ceiling at twice the estimate against a runaway netlist, because synthesis
       settings alone move the count by half. The size is set by choosing ``SETUP_MULTIPLIERS``
       nearest the estimate of 35,000 cells, and the count is reported against it.
     - Synthesis runs ``synth_m3`` and ``synth_m2`` in the run records; 38,407 logic cells at
       617b555, reported in the README
   * - 10
     - The throughput goal took the multiplier count from the bench without a range, and primitives
       that touch two tiles were never measured.
     - medium
     - Goals were added on the multiplier count (2 to 6) and on the two-tile rate of max(2, 6/M)
       cycles.
     - Sign-off goals on ``+test=workload`` pass (run ``signoff_r1``: 3.0 cycles a one-tile and a
       two-tile primitive at 2 multipliers)
   * - 11
     - Spare flip-flops with ``dont_touch`` stop the clock-tree builder, and a spare flop with a tied
       clock pin would need a new clock connection in A1.
     - high
     - Spare flops are sinks of the clock tree with tied data, no ``dont_touch`` and no scan. Spare
       gates and buffers keep ``dont_touch``.
     - Clock-tree stage with the spare islands in place (``make cts``): the tree was built with
       every spare flop as a sink and no ODB-0370 stop

Second review
=============

Cases 6 to 20 came from a review of the clock structure that was given the requirements and the
specification only. Cases B1 to B12 came from two readings of revision B0's plan, one of A1's changes in
its RTL and of where it lives, one of its power recovery, each given the requirements and the plan only,
and from its RTL work (B9).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status and coverage
   * - 1
     - After a core reset both banks were cleared at once and latched the reset seed and list bases.
       Software that then wrote its own bases found the first frame's lists at the reset addresses,
       and a new seed made every tile of that bank fail.
     - high
     - The first clears, and the copies latched with them, wait until ``BIN_EN`` is set.
     - Fixed in the specification. ``+test=normal`` and ``+test=core_reset`` (non-reset seed and
       bases written before ``BIN_EN``, and after each core reset), both pass
   * - 2
     - A flat synthesis may share logic that the two paths compute alike, such as the setup products
       of the same vertices. One fault then hits both paths, and the check no longer has two diverse
       signatures.
     - high
     - The per-path units (``tbin_setup``, ``tbin_walk_corner``, ``tbin_walk_center``,
       ``tbin_sig_fold``) keep their hierarchy through synthesis, and a netlist check counts each
       path's own multipliers and registers.
     - Fixed in the specification. ``flow/check_paths.tcl`` in CI on every synthesis: each path has
       its own two multipliers, walker and fold (617b555: 2,016 registers in each
       setup)
   * - 3
     - A frame that near-full split over two banks updated the displayed mask at each bank's end.
       A tile blanked in the first bank and passed in the second was then shown unblanked with only
       the second part's primitives drawn.
     - high
     - Blanks accumulate over all banks of a frame, and the displayed mask is updated only at the end
       of a complete bank.
     - Fixed in the specification. ``+test=split_blank``, passes
   * - 4
     - A core reset left the displayed mask empty, so the video block showed tiles of the lost frame
       and of the first frame after it that no check had passed.
     - high
     - ``vt_blank`` is all ones from a core reset until the first complete bank after it has been
       dispatched.
     - Fixed in the specification. ``+test=core_reset``, and ``+test=overflow`` with a partial bank
       first after the reset, both pass
   * - 5
     - The macros drive read data after the falling edge, and the clock's duty cycle was not
       specified. At 55% high time the read data comes 0.615 ns later than the loop budget assumed.
     - high
     - The high time of ``clk`` is specified as 45% to 55% of the period, and the SDC adds 0.615 ns to
       the setup uncertainty of every path from a falling to the next rising edge. Both loops must
       close with it.
     - Fixed in the specification and the functional SDC. With the allowance the fold loops missed
       by 0.573 ns after routing in ``signoff_r1``. They close in sign-off at ss in ``func`` on A0
       (+0.175 ns, ``signoff_a0_rel11``), A1 (+0.176 ns, ``signoff_a1_rel11``) and B0 (+0.100 ns,
       ``signoff_b0_rel11``)
   * - 6
     - The signature macros are clocked 1.0 ns ahead of the registers at ss and about 0.4 ns at ff, so
       every path out of them into the folds, the checker's near-end registers and the scan flops
       loses that much hold at ff.
     - low
     - None needed. The read data launches on the falling edge, so these paths keep half a period of
       hold, and the inputs of an early macro gain hold.
     - Holds. Timed on the rel2 database with its extracted views, one corner and mode a session.
       The worst hold from any macro's read data at ff is 5.94 ns in ``func`` (``u_sig_b0`` to
       ``u_checker.near_sig_b[3]``) and 19.8 ns in ``shift``. The worst hold into any macro pin is
       0.54 ns (``u_list1`` ``din0``)
   * - 7
     - The clock check accepts a signature macro 0.75 ns ahead at ss, but the specification needs
       0.37 ns and 0.47 ns, or 0.84 ns, for the fold reads. The offset is also measured against the
       mean of all registers, not against the fold's own write registers that capture the reads.
     - medium
     - Each pin's early and late tolerance is derived from the slacks of its paths on ``rel7``, less
       0.10 ns at ss and 0.05 ns at ff (specification, *Macro clock tolerances*), and the tree
       stage, the routed step and the clock check read them. ``u_sig_a1`` ``clk1`` may come 0.15 ns
       late at ss. The offset is still measured against the mean of all registers
     - Holds (release run ``rel9``, own checks ``own_rel9``, sign-off ``signoff_rel9``): every macro
       clock pin is within its derived tolerance at ss and ff, with at least 0.351 ns of room on the
       rising edge at ss, and the fold read loop is the worst setup path at +0.320 ns (``u_sig_b1``
       ``dout1[25]`` to ``u_fold_b/w_data[20]``). The offset is still measured against the mean of
       all registers, and the tolerances come from ``rel7``'s slacks. Earlier: +0.170 ns in
       ``signoff_rel2b``
   * - 8
     - The offset is built and checked on rising edges, but the fold reads launch on the falling edge.
       The macro branches have fewer buffers than the register tree, so their falling edges are
       distorted less and the read offset is smaller than the rising offset.
     - low
     - The clock check holds each macro pin's falling edge to a limit derived from the read path's
       slack, and its self-test fails a pin whose falling edge alone is late (``rel7``)
     - Holds (``own_rel9``): every macro pin's falling edge is within its limit at ss and ff, with at
       least 0.348 ns of room at ss; the check's self-test fails a late falling edge. The first
       finding stands as the reason: at ss the signature read clocks' falling edges were 0.03 to
       0.15 ns less early than their rising edges on the rel2 database
   * - 9
     - The flow corrects each macro tap once and never checks the result. Path B's read clocks were
       hung on the early net of the moved east branch (``clkbuf_3_7_0_clk_buffered_regs_early_net``)
       and came 1.54 to 1.58 ns ahead at the tree stage, 0.6 ns more than wanted.
     - medium
     - The tree stage times every macro tap after placing it, moves a tap that misses by more than
       the tolerance, and delays a pin that is still early by a chain of small clock buffers. Both
       routed repair passes then time every macro clock pin again on the extracted routes at ss and ff
       and step it towards its offset, with delay buffers between its tap wire and its own buffer, or
       its tap one tree level higher (``flow/macro_clock.tcl``).
     - Holds (run ``rel7``, own checks ``own_rel7``). The first pass found ``u_list0`` clk0 0.253 ns early
       and ``u_sig_b1`` clk0 0.272 ns late at ss on the detailed routes, the worst pin at 1.09 of its
       tolerance, and left 0.37; on the final database every macro pin is within 0.09 ns of its
       offset at ss and 0.05 ns at ff, and the own clock check passes at both corners. In ``rel6``
       (without the routed step) ``u_list0`` clk0 and clk1 were 0.290 and 0.263 ns ahead at ss for 0.0
       within 0.25 ns, and in ``rel5`` ``u_sig_b1`` clk0 was 0.701 ns ahead for 1.0 ns
   * - 10
     - The list-state macros stay at the mean while their read and write paths were said to have only
       0.55 and 0.66 ns. A list macro clocked early takes that from its writes, one clocked late from
       its reads.
     - medium
     - None needed for timing. The offsets themselves are open under case 9.
     - Holds. ``u_list0`` ``clk0`` is 0.50 ns and ``u_list1`` ``clk1`` 0.40 ns ahead at ss, yet the
       writes keep +0.69 ns (``u_list1``) and +1.20 ns (``u_list0``) and the reads +2.51 ns at ss.
       Hold into the list macros is at least 0.54 ns at ff. Timed on the rel2 database, one corner a
       session
   * - 11
     - In scan shift both clock ports come from one source. A delay chain matched at ss leaves the
       ring tree early or late against the core tree at the other corners, which breaks hold on the
       crossings and on the chain that passes from the core into the ring domain.
     - low
     - None needed. The chain holds the match across corners, and the shift hold repair times the
       crossings.
     - Holds. The ring's mean insertion is 0.17 ns after the core's at ss, 0.01 ns at tt and 0.02 ns
       before at ff (run ``signoff_rel2b``). In ``shift`` at ff the worst crossing hold is +0.213 ns
       from ring to core and +0.153 ns from core to ring, and chain 7 crosses through the lockup
       latch ``scan_lockup_7_0``
   * - 12
     - The shift constraints assume that ``clk`` and ``ring_clk`` reach the block's pins at the same
       time. The chip drives them through separate trees, and ``clk`` arriving over about 0.2 ns after
       ``ring_clk`` at ff breaks a ring to core crossing in shift, because that hold check carries
       only the core clock's 0.05 ns.
     - medium
     - The integration notes bound the skew between the two clock pins in shift to 1.5 ns either
       way, and the shift SDC times both directions with it. A chain that ends in the ring domain
       closes with a lockup latch. The functional crossings capture nothing in shift and are off
       its hold check, so a capture cycle must pulse one clock at a time.
     - Holds (``signoff_rel9``, both modes and corners; ``make shift-crossings``, runs
       ``crossings_rel7`` and ``crossings_rel9``). With the bound, the crossings still on the hold
       check are the two lockup latches' hops, at +18.891 ns and more; the setup crossings keep
       +6.478 ns at ss. The functional crossings off the check would need up to 1.55 ns at ss
       (``crossings_old_sdc_rel9``), which is why capture must pulse one clock at a time. Before the
       bound, with release 1.1's shift constraints on its own layout, ring-to-core hold was +0.159 ns
       at ff
   * - 13
     - Scan chains run through the fold, list writer and checker registers next to the macros. If one
       of them hangs on a macro's early tap or a moved branch, its shift link to a neighbour on the
       mean loses that much hold.
     - low
     - None needed. Each macro tap buffer drives only its macro's clock buffer, and the registers
       stay on the register tree.
     - Holds. In ``shift`` at ff the worst links are +0.123 ns into ``u_fold_a``, +0.173 ns into
       ``u_fold_b``, +0.140 ns into the list writer and +0.178 ns into the checker's near-end
       registers. Timed on the rel2 database with the fast views
   * - 14
     - Clock gates moved to other tree nets clock their registers away from the mean when the tap's
       arrival does not fit, and the gate's enable loses the time by which the gate is early.
     - low
     - None needed. Gates land up to 0.54 ns early (``u_mask_log.mask_group[3].u_shown_gate``, 3.13
       ns for 3.67 ns wanted, run ``rel2``), and hold repair covers the rest.
     - Holds. Gate enables keep at least +2.11 ns of setup at ss. Hold into and out of the gated
       registers is at least +0.079 ns at ff and +0.415 ns at ss. Timed on the rel2 database, one
       corner a session
   * - 15
     - The late east branch was hung 0.51 ns higher as a whole, but its registers spread widely within
       it. Its level-7 nets reach their leaf buffers with up to 2.31 ns of slew at ss, so the leaves'
       delays depend on the wire and not on the branch's mean.
     - high
     - The trunk nets route on met3 to met5, and their guide runs that global routing still drops onto
       met1 and met2 along the macros' edges are moved two layers up before each detailed route.
     - Holds (runs ``signoff_rel5``, ``signoff_rel6`` and ``signoff_rel7``): sign-off's ``clocks`` check
       passes, with the port registers' skew within 0.5 ns at every corner, and no clock pin is over the
       slew limit; the core tree spreads 0.898 ns at ss in ``rel5``, 0.973 ns in ``rel6`` and 0.978 ns
       in ``rel7``, where one spare flop at 0.502 ns after the mean was moved to another leaf by the
       final targeted ECO. It failed in
       ``signoff_rel2b`` at 0.931 ns
   * - 16
     - An offset built from buffers scales with the corner, and hold is repaired only at ss and ff.
       Where a clock path is slew-bound, tt does not lie between ss and ff, so a link repaired at
       both can still miss at tt.
     - medium
     - The routed repair repairs hold at ff with 0.1 ns of margin, which covers tt; no hold repair
       runs at tt itself.
     - Holds (runs ``signoff_rel5``, ``signoff_rel6`` and ``signoff_rel7``): hold passes at every corner
       in both modes, +0.084, +0.076 and +0.079 ns at worst.
       In ``signoff_rel2b`` it had failed at tt by 0.0001 ns on ``u_checker.fifo_entry0[16]`` to
       ``u_checker.fifo_entry2[17]/SCD`` in both modes. The offset scales as planned: in ``rel2`` the
       signature read clocks were 0.32 to 0.64 ns ahead at ff against 0.81 to 1.66 ns at ss
   * - 17
     - A macro on its own branch shares less clock path with the registers that capture its reads,
       so the 5% derate applies to more of both clock paths and takes from the offset.
     - low
     - None needed. The loss is included in sign-off's slack.
     - Holds. On the worst fold path the macro side has 0.85 ns of its own clock path and the register
       side 1.68 ns below ``clkbuf_2_1_0``. The derate takes about 0.13 ns there, against about 0.04
       ns for a macro on a leaf next to its registers (estimate), and the path keeps +0.170 ns
   * - 18
     - Each tap buffer stands at its tree net's driver and drives a long wire to the macro's own
       buffer, which loads high tree nets. The macro clock pins' slew also lies beyond the macro
       view's tables.
     - low
     - None needed. The wires run 113 to 2,080 um (``u_sig_a1`` ``clk0``), and three taps share
       ``clknet_2_0_0``.
     - Holds as an estimate. Macro clock pins see 74 to 98 ps of slew at ss, within the 0.5 ns limit
       but past the view's last table point of 40 ps, so their read arcs are extrapolated. Timed on
       the rel2 database
   * - 19
     - A macro's two clock pins have their own taps, so its write port and read port are clocked at
       different times. The bypass assumes that a word is stored one cycle after its write edge.
     - low
     - None needed. The bypass serves the first two cycles, so a read from the array with its clock
       0.6 ns early still comes 11.7 ns after the word is stored.
     - Reasoned, not checked. The skew between one macro's ``clk0`` and ``clk1`` is up to 0.61 ns at
       ss (``u_sig_b0``), and the macro view has no check between its two ports' clocks
   * - 20
     - The ring delay chain also stays in the functional mode, so the ring registers come about 3 ns
       later against the ring ports' budgets and the crossing bounds.
     - low
     - None needed. The crossing bounds ignore clock latency, and the ring ports have 20 ns outside.
     - Holds. At ss the ring input setup keeps +20.05 ns, and at ff the ring output hold keeps
       +0.113 ns (run ``signoff_rel2b``)
   * - B1
     - Revision B0's plan had all three seed places take the tile index from their own unit's clear
       sweep. The checker has no sweep, so a check of tile 5 started from the seed XOR the other
       sweep's count (383), failed both signatures and its retry, and nearly every tile was blanked.
     - high
     - Each fold takes the index from its own sweep; the checker starts each check and its retry from
       the bank's seed XOR the requested tile, held through the retry.
     - Fixed in B0's RTL. A1's bench passes 12 of 12 runs on it (run ``b0_function``), the
       misdirected list in ``+test=corrupt`` among them, whose two tiles fail twice and are blanked
       while every other tile passes
   * - B2
     - Revision B0 on main in place of A0 left a clean checkout unable to rebuild A0, apply A1's ECO or
       run the layout XOR, and the delivered repository holds no tags.
     - medium
     - A0 and A1 stay on main. B0 keeps its changed units in ``b0/rtl/`` and builds in its own folder,
       and its flow differences sit behind variables whose defaults leave A0's stages as they are.
       Releases are named by commit.
     - A0's synthesis netlist and the floorplan, power grid, placement and scan databases are
       byte-equal to release 1.2's (``a0eq`` against ``rel9``, same machine, 8 threads); the tree
       stage prints the same figures. A whole ``make signoff`` of A0, A1 and B0 is open
   * - B3
     - A clock gate on a signature macro's read port, balanced like any sink, delays the macro clock
       by 0.4 to 0.5 ns at ss, and the fold loop, which lives on the macros' 1.0 ns lead, would fall
       to -0.2 to -1.2 ns.
     - high
     - A macro's gate stands beside its pin and takes the place of the pin's own buffer, fed from a
       tree net early by the gate's delay, so the pin keeps its lead and tolerances.
     - Holds. The fold loop keeps +0.10 ns after B0's tree (``b0_cts``) and +0.101 ns at sign-off
       (``signoff_b0_r1``), and every macro pin is within its derived tolerances on both edges at ss
       and ff (``own_b0_r1``)
   * - B4
     - Gating the list streams' output registers adds a gate's delay to the latest clock sinks, and
       the ``list_`` outputs, at about 5.3 ns of their 5.56 ns inside budget, would exceed it.
     - medium
     - Registers that drive a top output or take a top input on their data or enable keep their hold
       multiplexers on the ungated tree. Synthesis lists them (832 in B0).
     - Port budgets pass in sign-off's slack check on B0 (``signoff_b0_r1``). Sign-off counts 827
       registers at the ports, some of them beyond the one cell that synthesis looks through. In
       ``signoff_b0_r1`` one of those, gated, was 0.551 ns from the mean; in
       ``signoff_b0_rel11`` the 831 core port registers are within 0.336 ns at ss
   * - B5
     - A bound of 110 mW was set before the workload's activity was counted.
     - medium
     - The bound of 100 mW is derived from the workload: each macro port is idle in more than four
       cycles of five.
     - ``make power-tables`` on ``signoff_rel9`` prices every measure on A0's activity; sign-off's power
       goal on B0 passes at 68.42 mW (``signoff_b0_r1``)
   * - B6
     - The power bound counts the specification's fixed estimate of 5 mW for each macro, 30 mW in all,
       which no gate reduces. Of A0's 57.0 mW in the macros only 26.9 mW comes from their clock pins,
       so with the signature read ports left ungated the estimate is 99.6 mW.
     - high
     - None in the plan. The read ports are gated, and the register groups carry the rest.
     - ``make power-tables`` on ``signoff_rel9`` (26.93 mW in clock pins, 3.32 mW after gating)
   * - B7
     - A gate that cuts the clock while it is high, or an enable that changes during the gate's own
       early high phase, would clip a macro's clock pulse and corrupt a write.
     - medium
     - Every gate is the kit's latch-based ``sdlclkp``, whose latch closes at the rising edge, and each
       macro port's enable comes straight from a flop in the wrapper.
     - Sign-off's slack check, gating checks included, passes on B0 at ss and ff (``signoff_b0_r1``)
   * - B8
     - A gate enable taken from a hold multiplexer alone would miss other loads of the group, such as
       a synchronous clear.
     - medium
     - Synthesis takes each gate's enable from the register's whole enable after optimization, so a
       group with another load keeps it in its data logic.
     - Sign-off's equivalence and the bench on B0's synthesized and final netlists pass
       (``signoff_b0_r1``)
   * - B9
     - The locked macro model keeps a port's chip select and address while its clock is stopped, so a
       later read of the last word written was taken for a collision and returned a corrupted word.
       All 12 bench runs failed with write gates enabled in write cycles alone.
     - high
     - The write port's gate stays enabled one cycle after a run of writes, so the macro samples its
       chip select deasserted before its clock stops. It costs about a fifth more write-port edges.
     - A1's bench on B0's RTL, 12 of 12 runs pass (run ``b0_function``)
   * - B10
     - The checker's tile could come from the request port in the cycle of a retry, when the
       rasterizer may already drive the next request's tile, so the retry would start from the wrong
       seed.
     - high
     - None needed. ``check_tile`` is loaded only in the idle state on a taken request and is never
       written on the retry paths.
     - Read in B0's checker; the locked bench has no directed case that changes ``rast_req_tile``
       during a retry
   * - B11
     - Gate-enable mutants change only power, so the locked bench can't catch them.
     - low
     - None needed. Sign-off replaces a mutant that a proof shows changes no output.
     - Mutants on B0's RTL: 29 of 30 and 18 of 20, no survivor in B0's new logic (run ``b0_function``)
   * - B12
     - In scan shift every gate must pass the clock, and the macros are then clocked with chip selects
       from shifting flops.
     - medium
     - Every gate's test enable is ``scan_en``, as in A0's mask log and ring node; the macros behave in
       shift as in A0.
     - The scan shift simulation passes through B0's 8 chains (``own_b0_r1``)
