================================
Run record: closure runs F to I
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
   * - I
     - ``make signoff`` of ``3694074`` from synthesis (frozen RTL of ``9889b56``, test modes
       repaired on the global routes, ECO in every mode, SLVT clock cells)
     - sign-off in full, own checks, BIST fault runs, hand-off; see section 5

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

5 Run I
=======

Run I is ``make signoff THREADS=12`` in a clean clone of ``62b2bcf``, outside the project's
usual folder, the first run of the
frozen RTL of ``9889b56`` through the flow, with the fixes of section 3 and these changes made
for the misses of run H:

.. list-table:: Changes for run I
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Port buffers on inputs held by case analysis
     - ``buffer_ports`` leaves out ``scan_en`` and ``test_mode``, which mission mode holds
       constant, and sign-off failed ``scan_en`` for its missing port buffer in run H
   * - ``mbist`` and ``scan`` repaired on the global routes, each in a session of its own
       (stages ``9_1_grt_mbist`` and ``9_2_grt_scan``)
     - only ``func`` was repaired on the global routes, and run H missed setup and hold in
       ``mbist`` and hold and removal in ``scan``
   * - Slew repaired again after hold repair
     - the hold buffers came after the electrical repair, and run H had 49 pins over the slew
       limit after routing
   * - ECO in every mode, ``mbist`` and ``scan`` first
     - run H's ECO timed ``func`` only
   * - Clock buffers swapped to their SLVT twins in the ECO stage
     - the tree is eight buffers deep, and run F's extracted insertion was 385.8 ps against
       350 ps. On run I's placed tree the project's check read 227.2 ps before and 194.1 ps after
       (placement estimate, SS)

The port-buffer loop had a bracket error that stopped the first attempt in placement. It was fixed
in ``4c6a794`` and the run went on from the stitched database. The ECO change came in ``42506af``
and the bench change of ``3694074`` before either was reached, so the checkout equals ``3694074``
for every stage the run has made.

5.1 Placement and tree
----------------------

Synthesis gave the 92,789 cells of the RTL freeze. Placement gave ``scan_en`` (8,577 loads) and
``test_mode`` (19 loads) their port buffers and each constant load its own tie cell (2 TIELO, 29
TIEHI). Placed setup read -34.5 ps at SS. The worst paths end at history chip enables and pass a
gate whose other input is the unbuffered collar select, which mission mode holds constant, so the
timer carries that net's 14 ns slew into them. The ``mbist`` repair after the tree buffers the
select, and the figure is not a miss of the design.

The tree stage inserted 2,026 hold buffers for 1,670 endpoints (3,292 in run H) and ended at
-8.0 ps setup and +12.0 ps hold. The ``mbist`` and ``scan`` repairs after it added 61 and 12 hold
buffers and the ``scan_en`` tree (176 buffers).

5.2 Global routes
-----------------

Global routing had no overflow (17.4% of the derated resources used, 1,089,610 um, 17.5
minutes). The ``func`` repair read::

    [INFO RSZ-0034] Found 467 slew violations.
    [INFO RSZ-0038] Inserted 1778 buffers in 1303 nets.
    worst slack max -38.47
    [INFO RSZ-0099] Repairing 1 out of 43 (0.00%) violating endpoints...
    [INFO RSZ-0046] Found 6737 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6449 hold buffers.
    [INFO RSZ-0038] Inserted 114 buffers in 114 nets.
    worst slack max -44.02
    worst slack min 20.44
    tns max -174.64

Setup repair at the global routes runs with ``-repair_tns 0`` and so repairs the worst endpoint
alone. It took that one to -0.66 ps and left the other 42, and the hold buffers then cost another
43 ps. This is a weakness of the stage: a setup repair of every failing endpoint, and one more
after hold repair, belong there. The ECO stage closed what it left in this run (section 5.3).

The new test-mode sessions read, before and after their repair:

=======  ========================  ========================  ============  =======
Mode     Before (setup / hold ps)  After (setup / hold ps)   Hold buffers  Minutes
=======  ========================  ========================  ============  =======
mbist    -16.49 / 18.92            -11.53 / 25.06            118           32
scan     (no setup path) / 23.97   (no setup path) / 24.91   35            26
=======  ========================  ========================  ============  =======

The ``mbist`` session found 62 pins over the slew limit and the ``scan`` session 52, on nets that
mission mode holds constant. Both repaired them.

5.3 Routing and ECO
-------------------

Detailed routing reached 0 violations (28 minutes at 12 threads, 16.4 GB peak). A separate
extraction of the routed database, before the ECO, read -107.6 ps of setup at SS in ``func``
(TNS -1,470.6 ps), hold +28.5 ps at SS and +1.5 ps at FF. The worst paths run from the core reset's
release copy ``g_copy[17]`` through a chain of 21 buffers to the synchronous clears of lane 1's
time interpolator, across the die. The global-route estimate had read -44.0 ps for the same paths.

The ECO swapped 613 clock cells to SLVT and then, in the ``mbist`` session, 34 repeaters of those
paths from RVT to LVT::

    eco: mbist routed    setup_ss  -104.1  tns_ss   -1259.6  hold_ss    33.4  hold_ff     4.0  slew     0  cap     0
    eco: mbist swapped   setup_ss     0.0  tns_ss       0.0  hold_ss    33.4  hold_ff     4.0  slew     0  cap     0

The ``scan`` and ``func`` sessions found nothing left. A fresh extraction of the ECO database read
+0.008 ps of setup in ``mbist``, so the swaps stop at the first non-negative slack and leave no
margin. The final report, from the final database's own extraction, reads in every mode 0 failing
setup endpoints, hold +33.4 ps at SS and +4.0 ps at FF, 105,161 cells and 40,553 um2 (53%), with
1.3% of the cells SLVT.

5.4 Sign-off
------------

``signoff run`` of ``make signoff`` read::

    PASS  slack        66 of 66 items passed, 1226 s
    FAIL  clocks       21 of 22 items passed, 1725 s
            fail pending/slew/*: nothing fails under the pending row ancud_ce:clocks:slew/*: remove the row
    FAIL  electrical   19 of 20 items passed, 1221 s
            fail pending/slew/*: nothing fails under the pending row ancud_ce:electrical:slew/*: remove the row
    FAIL  goals        7 of 8 items passed, 0 s
            fail pending/*: nothing fails under the pending row ancud_ce:goals:*: remove the row
    FAIL  lvs          6 of 7 items passed, 485 s
            fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 166.434 12.375 um, ...
    FAIL  drc          2 of 8 items passed, 1346 s
            fail rule/M2.S.6: 580 ..., rule/M3.S.6: 2901 ..., rule/M4.S.2: 2 ...,
            rule/V1.M2.EN.2: 42611 ..., rule/V1.S.3: 38 ...
    FAIL  routing      5 of 24 items passed, 2326 s
            fail rules/Corner_Spacing/M2: 1174 ..., M3: 6663, M4: 2045, M5: 284, M6: 13, M7: 9, ...
    figures: ... setup_slack_ns=8e-06 hold_slack_ns=0.004042 ... power_mw=97.445 ...
    SIGNOFF FAIL ancud_ce (not signed off): 21 passed; failed: routing, drc, lvs, clocks, electrical, goals

Setup and hold pass in every mode and corner, with +0.008 ps and +4.04 ps. IR drop, power,
equivalence, gate simulation, crossings and the bench pass. The slew of run F's tie net, the clock
slew at TT and the die goal now pass, so their pending rows are removed. The lock check was not
applicable, because the clone had no locked limits beside it. CI compares them on every landing.

Three checks fail on the layout:

* LVS: 21 jogs shorter than a wire's width end with an explicit extension of 0 in the DEF. The
  database draws them with the default half-width extension, and KLayout's DEF reader without, so
  the GDS lost 11 shapes. ``flow/gds.py`` now gives those ends the default extension.
  ``signoff run --only lvs`` on the GDS streamed so from run I's final DEF passes (7 of 7).
* Routing and DRC: the router left 0 violations, and a check of ``10_route.odb`` with
  ``drt::check_drc`` in a 12 um window at the first M2 marker reads 0 markers. The same check reads
  27,607 markers (shorts on M6, minimum area, corner spacing) on the ECO's first session's
  database. The ECO session extracts the routed design, the extraction rewrites each net's wire,
  and the session wrote that database. The ECO sessions now write their threshold swaps only, and
  ``flow/eco_apply.tcl`` makes them on the routed database. The same window then reads 0 markers
  after the first session's 647 swaps. The same cause is a likely one for the 2.16 million
  violations of the earlier rerouting attempt in ``runs/eco.rst``, but it was not tested.
* A DRC run on the GDS with every zero extension set to the default gave the same counts as the
  signed-off GDS, so the DRC markers do not come from the DEF's extensions.
* ``drt::check_drc`` over the whole die reads 538 markers on ``10_route.odb`` itself (326 end-of-line
  keep-out, 83 metal spacing, 74 corner spacing, 42 end-of-line spacing, 13 minimum width, most on
  M3), although the router's last iteration reported 0. The routed database with the first ECO
  session's swaps applied by ``flow/eco_apply.tcl`` reads the same 538. So the ECO fix removes the
  thousands of markers that the extraction brought, and 538 remain whose cause is not found.
  Run F's sign-off found 11 router markers with the same router script.

5.5 Own checks
--------------

Every own check passes on run I's final database::

    check clock_tree     PASS  clk 8132 sinks insertion 312.0 ps (limit 350) skew 60.2 ps; axi_clk 494 sinks
                               insertion 270.0 ps (limit 420) skew 12.1 ps; 22 macro clock pins; SS, extracted
    check outline        PASS  die 344.25 x 229.50 um, 1.500:1; utilization 52.98%
    check vt_share       PASS  SLVT 1.3% of 105161 cells (limit 25%)
    check scan_shift     PASS  12 chains, 8775 bits compared over 1446 cycles, 8577 flops
    check scan_chains    PASS  12 chains of 714 to 715 flops, spread 0.14%
    check reset_x        PASS  12 one-bit outputs known in each of 32 cycles after rst_n and axi_rst_n
    check latency        PASS  read_to_port_cycles 14 cycles (limit 16)
    check march_cycles   PASS  bist_cycles 2569 cycles (limit 3000)
    check route_layers   PASS  107500 signal and clock nets, highest metal M7; supply on M8, M9

The clock tree meets its limits for the first time (run F: 385.8 ps and 94.3 ps). The BIST fault
runs passed on all 22 macros.

=========================  ============  ============  ============
Figure                     Run F         Run H         Run I
=========================  ============  ============  ============
Setup, SS, sign-off (ps)   +11.2         not run       +0.008
Hold, sign-off (ps)        +5.7          not run       +4.04
``clk`` insertion (ps)     385.8         369.4         312.0
``clk`` skew (ps)          94.3          79.1          60.2
Slew failures              784 pins      49 pins       0
Clock slew at TT           61.7 ps       not read      passes
Utilization                53.89%        52.75%        52.98%
Cells                      106,980       104,092       105,161
=========================  ============  ============  ============

5.6 Not run and open
--------------------

* The run was not repeated with the ECO and GDS fixes, so no sign-off of a routed database with
  clean routing and DRC exists yet. The next run restarts at the ECO stage.
* The hand-off views were built from run I's final database, whose wires the ECO's extraction had
  rewritten. The LEF, Liberty and SDC views do not depend on the wires. The GDS and SPEF do.
* The ECO leaves no setup margin (+0.008 ps). Swapping against a few ps of added uncertainty
  would leave one.
* Setup repair on the global routes repairs the worst endpoint only (``-repair_tns 0``).

5.7 Layout checks after the fixes
---------------------------------

With ``13f1af0`` the clone of run I was rebuilt from the ECO stage (``make layout``: the swaps
applied to the routed database, 8 short jogs given their extension in the GDS), and
``signoff run --only routing,drc,lvs`` read routing 6 of 7, DRC 3 of 4 and LVS 7 of 8 items
passed, each failing item being only a pending row with nothing left under it. Routing, DRC and
LVS therefore pass on that database, and the rows are removed. No full ``make signoff`` of this
commit has been run, so the design is still not signed off.

5.8 Router markers against the sign-off deck
--------------------------------------------

The 538 markers that ``drt::check_drc`` reads on run I's ``10_route.odb`` were compared with the
sign-off deck's own results on the same wires: the DRC folder of the layout check in 5.7 (161 of
the die's 805 windows, its ``violations.txt``). The comparison is ``flow/marker_windows.py``; it
stops with an error on a marker line it cannot parse, which was tried once on a broken report::

    router markers 538, deck windows 161, deck markers 63450
    router markers inside the deck's windows 331
      with a deck marker on the same layer within 50 nm 12
            4  Corner Spacing on M4 near M4.S.5
            4  Lef58EolKeepOut on M6 near V5.M6.AUX.2
            ...
      with no deck marker near 319
          134  Lef58EolKeepOut on M3
           33  Metal Spacing on M3
           27  Lef58EolKeepOut on M2
           ...

331 of the 538 markers lie in the windows that the deck ran on. The deck drew no marker near 319 of
them, and the 12 that have one sit beside markers of rules that the stock blocks break too, which
sign-off does not judge. All 83 metal-spacing markers name a single net (spacing within one net's
own shapes), and the end-of-line keep-out markers are the router's LEF58 rule, which the deck does
not have in that form. So the markers that the stand-alone checker adds are not spacing faults in
the deck's terms, on the windows read. The 207 markers outside those windows were not checked by
the deck in that run, and the reason the stand-alone checker and the router's last iteration
disagree was not found.

5.9 Router markers by surroundings
----------------------------------

The stand-alone checker runs in tiles of 7 x 7 global-routing cells (3.99 um here), and sign-off
leaves out the false markers it reports at tile edges. ``flow/marker_classes.tcl`` reruns the
check and sorts each marker by rule and layer, its distance to the nearest tile edge, and whether
it lies within 0.1 um of a cell pin or a supply shape of its layer, or within 0.5 um of a macro's
edge. On run L's routed database (release 1.0's RTL through the release 1.1 flow) the checker read
479 markers where the router's last iteration had none::

    181  Lef58EolKeepOut on M3          42  Metal Spacing on M3
     46  Lef58EolKeepOut on M2          38  Lef58EolKeepOut on M4
     30  Lef58EolKeepOut on M6          29  Corner Spacing on M2
    markers within 0.1 um of a cell pin 440, naming one net 406, of a supply shape 57,
    within 0.1 um of a tile edge 11, near a macro edge 1

So the markers are not the tile-edge kind, which would have been most of them. They sit at cell
pins and are mostly spacing within one net's own shapes, where the router's pin access puts its
vias and patches. Sign-off's own routing check and the DRC deck passed on release 1.0's layout,
which had 538 such markers, so none of them is known to be an error in the GDS. Why the
stand-alone checker judges the pin-access shapes that the router accepted was not found.

6 Run J: the closing run
========================

Run J is ``make signoff THREADS=12`` on a clean clone of ``5e94baf``, which holds the ECO and GDS
fixes of section 5. It gave ``SIGNOFF PASS ancud_ce`` in ``func``, ``mbist`` and ``scan``, with the
lock compared; every own check, the 23 BIST fault runs and every hand-off read-back passed, and
``signoff run --release`` on the same build passed too. Every stage's database equals run I's
rebuilt one (section 5.7), so the figures of section 5 hold for it. The run, its verdict lines
and what it left unchecked are in ``runs/release_1_0.rst``.
