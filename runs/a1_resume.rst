==================================
A1 route resumed after DRT-1231
==================================

When A1's detailed route stops on a pin without access point (DRT-1231), ``eco/a1_eco.tcl`` gives the
cell its class's access points back, unroutes the pin's net, writes ``a1_resume.odb`` and its state and
ends with exit code 3. ``make a1-layout`` then starts a session with ``A1_RESUME=1``, which opens that
database and routes again. No A1 route had stopped so before, so this path had never run. The run
recorded here (``a1_resume_rel7``) makes the stop happen on purpose and follows the path to its end.
It used 4 threads on ``rel7``'s A0 (``build/flow/6_final.odb``), in a scratch A1 build of its own::

    make a1-resume-selftest THREADS=4 A1_BUILD=<scratch>/a1 A1_START=<build>/flow/6_final.odb

Give ``A1_START`` as the file's resolved path. The default names A0's own target, so make would check
A0's stages and write their stamps. The target refuses ``build/a1`` as its build folder.

The blocked pin
===============

With ``A1_TEST_BLOCK_PIN=1``, which only this target sets, the first session moves every access point
that ``eco/a1_pin_access.py`` gave the near-full compare's ``_15779_/C`` 1 um below the die. Change 1
has just moved that pin to the new net ``a1_near_full_bit5``. The router puts the pin into the routing
window of the bottom row, whose box ends at the die's edge, so that window holds the pin but none of
its access points. This is the condition under which the router raises DRT-1231 on a real pin. The
router stopped in its first iteration and the session handled the stop::

    eco: test moved 4 access points of _15779_/C (a1_near_full_bit5) below the die
    [ERROR DRT-1231] Pin _15779_/C does not have access point
    eco: route stopped on _15779_/C without access point (DRT-1231), a1_near_full_bit5 unrouted, _15779_ back on its class's access points
    eco: <scratch>/a1/a1_resume.odb written, a new session resumes the route

The second session resumed, routed twice (the second route is the antenna lift round for ``net7281``,
as in ``rel7``'s A1) and ended with an empty violation report::

    eco: resumed from <scratch>/a1/a1_resume.odb, 29 spares, 80 nets touched
    eco: route 1, 0 router violations, 1 antenna nets (0 in A0), new: net7281
    eco: route 2, 0 router violations, 0 antenna nets (0 in A0), new:
    a1 resume selftest: PASS, the route resumed in a new session and ended with 0 router violations

Fault found in the resume path
==============================

The first resumed session stopped at once with ``can't read "a0_vias": no such variable``. The line
that reports A0's count of vias on li1 stood outside the block that only a new session runs, and a
resumed session gets ``a0_vias`` from the state file later. Any real stop would therefore have ended
``make a1-layout`` with an error. The line now runs in the new session only, and the resumed session
went through.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - A1 of ``rel7`` (one session, 8 threads)
     - ``a1_resume_rel7`` (stopped, then resumed, 4 threads)
   * - Sessions, exit codes
     - 1, 0
     - 2, 3 then 0
   * - Router violations
     - 0
     - 0
   * - Antenna nets, new against A0
     - 0
     - 0
   * - Vias on li1 removed or added, pads of A0 restored, li1 changes left
     - 149, 2, 0
     - 149, 2, 0
   * - Setup WNS at ss / ff (ns), flow extraction
     - 0.229 / 3.066
     - 0.229 / 3.066
   * - Hold WNS at ss / ff (ns), flow extraction
     - 0.465 / 0.083
     - 0.465 / 0.083
   * - Time
     - 670 s
     - 140 s, then 540 s (11 min 28 s for the target)

With its class's access points, the router reached ``_15779_/C`` through the same ``L1M1_PR_MR`` via
as in ``rel7``'s A1. The DEF and the netlist that the resumed session wrote are the same, byte for
byte, as ``rel7``'s A1 (``build/a1/6_final.def`` and ``6_final.v``). The target passed in two runs, and
the figures above are from the second, made with the hook as committed.

With ``A1_RESUME_BLOCK=0`` the target passes 0 to the hook, which then does nothing. In a build folder
of its own the session routed to the end, and the target failed as it must::

    a1 resume selftest: FAIL, session 1 ended with exit code 0, not 3

That session's DEF and netlist are also the same as ``rel7``'s A1, so the hook leaves the normal output
unchanged.

What was not checked
====================

The blocked net had no wires when the route stopped, because the ECO unroutes every touched net before
its first route. The step that destroys a routed net's wires therefore had nothing to do here, and a
stop on a routed net that the ECO did not touch (as on ``rel5``'s A0, a pin on met1) was not shown.
The stop was made by moving access points off the die, not by the cause seen on ``rel5``. The hook finds
a pin's own access points by their ids, which ``eco/a1_pin_access.py`` gives in one run for each pin,
because the database's lists of access points can't be read from Tcl. No sign-off was run on the
output of this run.

Note that openroad reads ``eco/a1_eco.tcl`` as the session goes on. An earlier try of the failing case
ended with ``[ERROR STA-0341] incomplete command at end of file`` after its routes, because the script
had been edited in place while it ran.
