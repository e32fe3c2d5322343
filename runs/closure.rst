================================
Run record: closure runs F to H
================================

1 Runs
======

The closure runs take the fixes of the first full pass (``runs/first_pass.rst``) through routing.
Each fix was judged first on an existing database, and each has a record of its own.

.. list-table:: Closure runs
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - What it is
     - Reached
   * - F
     - run E's tree database with the global-route stage of ``6c2bbe2`` (repeaters on wires over
       100 um, critical-net routing, setup repair on the global routes)
     - final database, extraction, sign-off of slack, clocks, electrical, routing and placement
   * - G
     - run E's netlist with the flow of ``7c76bbb`` (frozen die, stacked-SRAM gap, a tie cell for
       each constant load)
     - stopped in global-route hold repair after 86 minutes, superseded by run H
   * - H
     - ``make`` from synthesis with the flow of ``1321234`` (constants folded in synthesis,
       global-route margins from the estimate comparison), then the ECO and hand-off stages of
       ``4f9bf70``
     - see section 3

2 Run F
=======

Detailed routing of run F reached 11 violations in its ninth iteration and kept them (65 minutes
at 8 threads, 16.3 GB peak). The final report and the sign-off command, run with ``--only
slack,clocks,electrical,routing,placement``, read::

    PASS  placement    4 of 4 items passed
    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 784 pins over; worst _173124_/B 11.5 ns (at most 0.32)
    PASS  slack        66 of 66 items passed
    FAIL  clocks       18 of 21 items passed
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M4: 11 in routing/violations.txt
    figures: ... setup_slack_ns=0.011157 hold_slack_ns=0.00574

The repeaters on the global routes closed setup. The worst endpoint in ``clk`` moved from
-288.0 ps in run E to +11.2 ps, and the two SRAM read paths are no longer among the worst ten.
The other three failures are those of run E, whose fixes run F does not contain: the single tie
net (784 pins), ``u_axi_regs.staging_q[12]/CLK`` at 61.7 ps at TT, and the 11 M4 markers at the
abutting SRAMs.

=========================  ============  ============
Figure                     Run E         Run F
=========================  ============  ============
Setup, SS, ``clk`` (ps)    -288.0        +11.2
Hold, SS / FF (ps)         20.7 / 7.2    43.9 / 9.0
Cells                      105,873       106,980
Repeaters on long wires    0             1,702
Hold buffers at GRT        8,184         8,021
Clock slew at TT (ps)      69.7          61.7
=========================  ============  ============

The project's clock-tree check had timed without wire parasitics, because an extraction in
OpenROAD reaches the timer only through a SPEF. With the SPEF written and read back, it reads on
run F's final database::

    check clock_tree FAIL clk 8017 sinks insertion 385.8 ps (limit 350) skew 94.3 ps;
      axi_clk 486 sinks insertion 404.3 ps (limit 420) skew 99.6 ps; 22 macro clock pins; SS,
      extracted; clk insertion u_pilot_history.u_hist_a1_s0.u_ram/clk

The figures of 253.8 ps and 42.8 ps given for run E were therefore not extracted figures. The
causes and the new tree are in ``runs/clock_tree.rst``.

3 Fixes judged before routing
=============================

The following table lists each fix with the database it was judged on and its record.

.. list-table:: Fixes and their basis
   :header-rows: 1
   :widths: 24 44 32

   * - Fix
     - Result
     - Basis and record
   * - Constants folded in synthesis
     - constant inputs 758 to 31, cells 91,928 to 91,017, equivalence passes
     - synthesis, ``runs/constants.rst``
   * - Global-route margins from the estimate comparison
     - hold 30 to 27 ps, slew 20 to 21%, capacitance 10 to 27%; layer RC unchanged
     - run F's routes against its SPEF, ``runs/estimates.rst``
   * - Hold buffers
     - 92% sit on scan shift hops, set by the margin and not by chain order; chains unchanged
     - runs E and F, ``runs/hold_and_clock.rst``
   * - Stray clock sink
     - ``staging_q[12]`` moved to a leaf, 52.9 to 24.6 ps of clock slew at TT
     - placement estimate on run E, ``runs/hold_and_clock.rst``
   * - Clock tree
     - SRAM buffers at register depth, an ``axi_clk`` root buffer, clock RC from extraction;
       ``clk`` skew 74.9 to 42.9 ps, SRAM pins at most 325.4 ps
     - calibrated global route of run H's placement, ``runs/clock_tree.rst``
   * - History read fences
     - placed setup +9.5 to -25.7 ps; fences removed, repeaters stay the fix
     - run G's placement, ``runs/read_placement.rst``
   * - ECO stage
     - threshold swaps on extracted timing; rerouting half off
     - run F's routed database, ``runs/eco.rst``

4 Run H
=======

Run H is ``make`` in a checkout of ``1321234`` from synthesis, with the ECO and hand-off stages and
the corrected clock-tree check of ``4f9bf70`` added before detailed routing (commit ``1f00ddf``
of the run's branch). Its RTL is that of the first freeze. The clock tree is the one before
``runs/clock_tree.rst``, with the stray-sink fix.

Synthesis left 31 constant inputs, and placement gave each its own tie cell::

    [INFO RSZ-0042] Inserted 2 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 29 tie TIEHIx1_ASAP7_75t_L instances.
    worst slack max 6.93
    worst slack min 0.12
    Design area 38866 um^2 51% utilization.

The tree stage inserted 3,292 hold buffers for 2,577 endpoints at a 12 ps margin. On the global
routes, setup repair went from -34.1 ps to +0.24 ps with 62 threshold swaps and one buffer, and
hold repair at the 27 ps margin found 6,704 endpoints (7,918 in run E at 30 ps). The stage took
110 minutes, most of it in hold repair, and ended with::

    [INFO RSZ-0032] Inserted 6417 hold buffers.
    worst slack max -10.10
    worst slack min 15.84

The hold buffers cost 10.3 ps of setup on the global-route estimate, which reads short nets
pessimistically for setup (``runs/estimates.rst``). The ECO stage's threshold swaps are the
planned repair for what remains after extraction.

================================  ============  ============
Figure                            Run E         Run H
================================  ============  ============
Constant inputs after synthesis   758           31
Placed setup, SS (ps)             +0.26         +6.93
Placed area (um2)                 not judged    38,866 (51%)
Hold endpoints at global route    7,918         6,704
Setup after global-route repair   -743.7        +0.24
Hold buffers at global route      8,184         6,417
Setup after hold repair (ps)      not judged    -10.10 (estimate)
================================  ============  ============

4.1 Routed
----------

Detailed routing reached 0 violations in its seventh iteration (37 minutes at 12 threads, 16.3 GB),
so the stacked-SRAM gap removed the 11 M4 markers at the router. The ECO stage read and repaired
in ``func``::

    eco: routed    setup_ss    -4.9  tns_ss     -17.7  hold_ss    26.1  hold_ff    -0.2  slew    49
    eco: swapped   setup_ss     6.6  tns_ss       0.0  hold_ss    26.1  hold_ff     0.8  slew    49

Own checks on the final database: ``outline`` PASS (52.75%, frozen die), ``clock_tree`` FAIL
(``clk`` 369.4 ps at ``u_hist_a1_s2``'s clock pin, skew 79.1 ps; ``axi_clk`` 336.4 ps, skew 24.1 ps).
``signoff run --only slack,electrical,clocks`` failed in ``mbist`` and ``scan``, which the ECO stage
does not time: setup -72.8 ps at SS in ``mbist`` (collar select to history write data, 118
endpoints), hold -14.0 ps at FF in ``mbist`` (BIST address to a late SRAM clock pin), hold -71.9 ps
in ``scan`` on ``scan_en`` and removal -18.1 ps on ``axi_rst_n``. Slew failed on 49 pins (worst
438 ps at SS) and one port check (``scan_en`` without a port buffer). The tie net is gone. The
``clocks`` result was not read before this record. Sign-off in full, DRC, LVS and IR drop were
not run on run H.
