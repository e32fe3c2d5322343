==============
Table of runs
==============

Each row is one run that reached the stage named. Slack is at the SS corner in ``func`` with
5% derates and 28 ps of setup uncertainty, from placement parasitics unless the row says
otherwise, and hold is at SS and FF. Overflow is global routing's, and DRC is the count that
detailed routing leaves. Area is the design area that OpenROAD reports (standard cells, taps and
macros) or the synthesized area.

.. list-table:: Runs
   :header-rows: 1
   :widths: 22 14 14 12 16 8 6 8

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``lanes`` synthesis, ``LANES`` = 2, commit ``f11c998``
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 37,361
   * - ``lanes`` synthesis, ``LANES`` = 4, commit ``f11c998``
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 41,054
   * - CI flow on a clean checkout, commit ``5b8393e``
     - global placement (wirelength-driven)
     - not judged
     - not judged
     - not judged
     - n/a
     - n/a
     - utilization 51.1%
   * - ``placement``, commit ``5b8393e`` (``runs/placement.rst``)
     - detailed placement and repair
     - -1,505.7
     - -1,349.9
     - 13.0 / 2.1
     - n/a
     - n/a
     - 39,810 (53%)
   * - ``placement``, flow of commit ``5e775f5`` (LVT-only mapping), run in the working tree
     - detailed placement and bounded repair
     - -1,103.8
     - -693.7
     - 11.6 / 1.6
     - n/a
     - n/a
     - 99,801 cells after synthesis, 53.1%
   * - Run A, synthesis buffers removed (``runs/timing_closure.rst``)
     - detailed placement and bounded repair
     - -1,106.8
     - -988.8
     - 11.8 / 1.7
     - n/a
     - n/a
     - 39,130 (52%), 99,801 cells after synthesis
   * - Run B, re-pipelined pass and ingest units (``runs/timing_closure.rst``)
     - detailed placement and bounded repair
     - -318.0
     - -64.3
     - 11.5 / 1.6
     - n/a
     - n/a
     - 37,763 (52%), 79,369 cells
   * - Run C, B with prefix carry units (``runs/timing_closure.rst``)
     - detailed placement and bounded repair
     - -301.5
     - -174.0
     - 17.8 / 3.7
     - n/a
     - n/a
     - 38,916 (52%), 91,598 cells
   * - Run D, RTL and flow of commit ``f3ed13b`` (``runs/timing_closure.rst``)
     - detailed placement and bounded repair
     - +5.1
     - 0.0
     - 14.8 / 2.7
     - n/a
     - n/a
     - 38,934 (52%), 91,950 cells
   * - First pass, previous RTL (placed database of ``4e832a1``, ``runs/first_pass.rst``)
     - GDS and per-mode reports (extracted)
     - -1,073.9
     - -573.8
     - 10.7 / -14.9
     - 0
     - 11
     - 40,296 (54%), 112,245 cells
   * - Run D through the tree and global route (``runs/first_pass.rst``)
     - global route, detailed route stopped unconverged
     - -886.3 (stage report; an earlier +92.0 came from guides without parasitics)
     - -1.86
     - 8.6 (stage report) / not judged
     - 0
     - 29,984 after the first iteration
     - not judged
   * - Run E, ``make signoff`` on a clean checkout of ``1cae0a2`` (``runs/first_pass.rst``)
     - GDS, sign-off in all three modes (FAIL), own checks
     - -288.0 (sign-off, extracted)
     - -0.56
     - 20.7 / 7.2
     - 0
     - 11
     - 40,271 (53.9%), 105,873 cells
   * - Run F, run E's tree with the global-route stage of ``6c2bbe2`` (``runs/closure.rst``)
     - final database, sign-off of slack, clocks, electrical, routing, placement
     - +11.2 (extracted; sign-off slack passes)
     - 0.0
     - 43.9 / 9.0 (extracted)
     - 0
     - 11
     - 40,601 (54%), 106,980 cells
   * - Run G, flow of ``a62ec99`` (frozen die, stacked-SRAM gap, tie repair) from run E's netlist
     - detailed placement and bounded repair
     - +9.5
     - 0.0
     - 2.1 (SS, ideal clocks)
     - n/a
     - n/a
     - 38,993 (51%), 727 TIELO and 31 TIEHI cells
   * - Run G continued from placement with the flow of ``7c76bbb`` (``runs/closure.rst``)
     - stopped in global-route hold repair after 86 minutes, superseded by run H
     - not judged
     - not judged
     - not judged
     - 0
     - n/a
     - not judged
   * - Run H, ``make`` of ``1321234`` from synthesis (``runs/closure.rst``)
     - global route and repair, detailed routing started
     - -10.10 (global-route estimate, after 6,417 hold buffers)
     - not judged
     - 15.84 (global-route estimate) / not judged
     - 0
     - not judged
     - 38,866 (51%) placed, 31 tie cells
   * - Tree check, ``flow/cts.tcl`` of ``e5a30b1`` on run E's placement (``runs/hold_and_clock.rst``)
     - clock tree and its repairs
     - +0.26
     - 0.0
     - 9.95 (worst of SS and FF)
     - n/a
     - n/a
     - 39,342 (53%)
   * - Run F's global-route database routed again, estimates against its SPEF (``runs/estimates.rst``)
     - global route (no repair)
     - -2.9 (estimate; +11.2 extracted)
     - not judged
     - 55.3 / 23.6 (estimate; 43.9 / 9.0 extracted)
     - 0
     - n/a
     - not judged
   * - Run ECO-D, ``make eco`` on run F's routed database, stage of this branch (``runs/eco.rst``)
     - ECO stage, nothing to swap, rerouting off
     - +11.2 (extracted)
     - 0.0
     - 43.9 / 9.0 (extracted)
     - n/a
     - 11 (unchanged)
     - not judged
   * - Run ECO-B, run F with 30 ps more setup uncertainty, threshold swaps (``runs/eco.rst``)
     - ECO swaps, extracted again
     - -18.8 before, +0.6 after (extracted)
     - 0.0
     - 43.9 / 9.0 (extracted)
     - n/a
     - 11 (wires unchanged)
     - not judged
   * - Tree stage of ``f7159ec`` on a copy of run H's placement (``runs/clock_tree.rst``)
     - clock tree and its repairs
     - -11.84
     - -0.02
     - 11.93 (worst of SS and FF)
     - n/a
     - n/a
     - 39,260 (51%)
   * - Tree stage of ``9391a5d`` on a copy of run H's placement (``runs/clock_tree.rst``)
     - clock tree and its repairs
     - +0.02
     - 0.0
     - 11.76 (worst of SS and FF)
     - n/a
     - n/a
     - 39,159 (51%)
   * - Run I, ``make signoff THREADS=12`` of ``3694074`` (``runs/closure.rst``, section 5)
     - sign-off in full; routing, DRC and LVS fail
     - +0.008 (sign-off, every mode)
     - 0.0
     - 33.4 / 4.04 (extracted)
     - 0
     - 0 at the router, 538 by drt::check_drc
     - 40,553 (53%), 105,161 cells
   * - Run J, ``make signoff THREADS=12`` of ``5e94baf`` (``runs/release_1_0.rst``)
     - sign-off in full, SIGNOFF PASS; ``--release`` passes
     - +0.008 (sign-off, every mode)
     - 0.0
     - 35.3 / 4.04 (sign-off, extracted)
     - 0
     - 0 at the router; sign-off routing, DRC and LVS pass
     - 40,553 (53%), 105,161 cells
   * - Run K, ``make final THREADS=12`` of tag ``release-1.0`` on a clean clone (release 1.0 rebuilt)
     - final database; ``signoff run --only power`` 97.445 mW, as run J
     - -34.5 placed, -8.0 after the tree, 0.0 after the ECO (extracted, ``mbist`` and ``func``), as
       run J
     - 0.0 after the ECO
     - 33.4 / 4.0 (extracted, ECO), as run J
     - 0
     - 0 at the router
     - 40,553 (53%); about 8,700 hold buffers
   * - Run L, ``make final THREADS=4`` of ``de25924`` (release 1.0 RTL, release 1.1 flow: copies at
       their loads, hold margins 12 ps, ECO target +5 ps) (``runs/power.rst``)
     - final database; no sign-off
     - +9.3 placed, +0.5 after the tree, -24.4 on the global routes, +7.1 after the ECO
       (extracted, every mode)
     - 0.0 after the ECO
     - 30.1 / 3.0 (extracted, ECO)
     - 0
     - 0 at the router, 479 by drt::check_drc; 37 pins over the slew limit
     - 40,090 (52%); 2,205 hold buffers
   * - Run M, ``make final THREADS=4`` of the gated RTL at ``075d588``, restarted at the tree after
       each change of the tree step (``runs/power.rst``)
     - global routes in ``func``; stopped there
     - +5.6 placed, -21.1 after the tree, -0.7 after the ``mbist`` session, -21.9 on the
       global routes
     - -0.30 on the global routes
     - 9.6 on the global routes (estimate)
     - 0
     - not reached
     - 39,362 after the test modes; hold buffers 3,223 after the tree, 61 in the test modes,
       344 on the global routes
   * - Run N, ``make signoff THREADS=8`` of ``c12cf61`` (gated RTL before the three repairs)
       (``runs/gated_layout.rst``)
     - ECO: swaps in every mode, 6 hold buffers being routed; stopped with the session
     - +5.6 placed, +0.3 after the tree, -56.7 on the global routes, -4.5 after the setup repair
       ahead of routing, +5.1 after the ECO's swaps (extracted, ``mbist`` and ``func``)
     - -0.96 on the global routes
     - 2.5 placed; 11.0 / -4.0 after the ECO's swaps (extracted), before its buffers
     - 0
     - 0 at the router after detailed routing
     - 39,950 (52%) on the global routes; 3,015 hold buffers by then
   * - Run O, ``make signoff THREADS=10`` of ``9a11efb`` (repaired RTL), continued on ``d037434``,
       ``7690fc9`` and ``36f1da1`` (``runs/gated_layout.rst``)
     - final database and ``signoff run`` in all modes: FAIL (slack, clocks, electrical); second
       ECO round in a copy of the build folder: hold in func and mbist passes, ``scan_en`` hold
       and 2 slew pins fail
     - +8.2 placed, -24.7 after the tree, -19.1 on the global routes, +1.6 in ``mbist`` on them,
       +0.5 ahead of routing; ``mbist`` -63.5 after routing (extracted), +15.1 after the ECO's
       repair; final setup met in every mode
     - -0.11 on the global routes; 0 final
     - 4.3 placed; final 16.2 / -4.6 (flow), sign-off -3.7 at FF in func and mbist, -17.5 in
       scan (``scan_en``)
     - 0
     - 0 at the router, 0 antenna; sign-off DRC and LVS pass
     - 40,899 (53.43%) final; 407 hold buffers in the ECO
   * - Run P, ``make signoff THREADS=10`` on a clean checkout of ``6c81837``, build folder copied
       from run O's second round (``runs/gated_layout.rst``)
     - last ECO round routed (2 clock gate swaps, 27 hold buffers, 4 nets split); ``signoff run``
       stopped after ``rtl``
     - final setup met in every mode
     - 0 final
     - final 15.9 / -3.4 (flow, func and mbist)
     - 0
     - 0 at the router after the incremental route of 7,067 nets
     - 40,903 (53%) final
   * - Run Q, ``make signoff THREADS=10`` on a clean checkout of ``c56346c``, build folder copied
       from run P's (``runs/gated_layout.rst``)
     - final database and ``signoff run`` in all modes: FAIL (routing, 19 spacing markers on M6
       and M7 at clock nets); 27 checks pass, own checks, BIST fault runs and hand-off read-backs
       pass
     - +9.5 in sign-off, every mode
     - 0 final
     - sign-off +15.9 at SS in scan, +2.2 at FF in every mode
     - 0
     - 0 at the router; sign-off DRC and LVS pass, ``routing`` fails
     - 40,903 (53.44%) final; 16 threshold swaps for hold after the last route
   * - Run R, ``make signoff THREADS=10`` on a clean checkout of ``db7c9e7``, build folder copied
       from run Q's (``runs/gated_layout.rst``)
     - final database and ``signoff run`` in all modes: PASS; own checks, BIST fault runs and
       hand-off read-backs pass
     - +8.9 in sign-off, every mode
     - 0 final
     - sign-off +15.9 at SS, +2.1 in every mode at FF
     - 0
     - 0 at the router after routing 14 nets again beside the trunks; sign-off routing, DRC and
       LVS pass
     - 40,903 (53.44%) final; 16 threshold swaps for hold after the last route
