================================================
Run record: clock insertion and skew of the tree
================================================

1 Extracted tree of run F
=========================

The project's clock-tree check, reading run F's routed and extracted ``final.odb``, gave::

    check clock_tree FAIL clk 8017 sinks insertion 385.8 ps (limit 350) skew 94.3 ps;
      axi_clk 486 sinks insertion 404.3 ps (limit 420) skew 99.6 ps; 22 macro clock pins; SS, extracted

The late arrival at each sink, as the check reads it, is given by class in the next table (ps,
SS, run F's extraction).

=====================  =====  =====  =====  =====
Sinks                  Count  Min    Mean   Max
=====================  =====  =====  =====  =====
``clk`` registers      7,995  291.4  312.6  336.2
``clk`` SRAM pins         22  336.9  354.9  385.8
``axi_clk`` registers    486  304.8  324.3  404.3
=====================  =====  =====  =====  =====

The integration notes give 250.9 ps and 289.9 ps for the register minimum and mean, which this
reading does not reproduce. With the check's late arrivals the register spread is 44.8 ps, not
85 ps, and the skew of ``clk`` is set by the SRAM pins.

2 Causes
========

2.1 SRAM clock pins
-------------------

A register path has eight or nine buffers: the root buffer at the pin, the BUFx24 at the centre,
four BUFx16f levels of the H-tree with a repeater of fanout one on most top-level branches, a
BUFx24 at the last level and the leaf buffer. The SRAM pins had one more. The stand-in flop of
each SRAM was clustered into a leaf, and the SRAM buffer that replaced it hung on that leaf. For ``u_hist_a1_s0`` the path read::

    clkbuf_5_15__f_clk_root/Y  BUFx24   7 loads 36.3 fF  34.9   274.4  (159 um, M6 and M7)
    clkbuf_leaf_88_clk_root/A                            20.9   295.3
    clkbuf_leaf_88_clk_root/Y  BUFx16f  3 loads 24.2 fF  37.6   332.9  (54 um, M6)
    u_..._u_ram_clk_buffer/A                             12.6   345.4
    u_..._u_ram_clk_buffer/Y   BUFx16f  1 load  25.3 fF  37.7   383.1
    u_pilot_history.u_hist_a1_s0.u_ram/clk                2.7   385.8

Leaf 88 carries three SRAM buffers and no register. The H-tree also crosses the history band
twice on this path (branch points at x = 160, 146, 93, 88, 93, 93, 146 and 93 um), because its
branch points were legalized out of the macros.

2.2 Register spread
-------------------

The earliest register (``g_lag[2].lag1_pick_copy[2]``, 291.4 ps) hangs on a last-level BUFx24
with four loads (15.9 fF) and a leaf of ten flops. The latest (``g_lag[0].lag1_pick_copy[2]``,
336.2 ps) hangs on one with nine loads over 46.3 fF (41 ps slew, 11.2 ps of wire) and a leaf of
three flops spread over 22.6 fF. The 45 ps lie in the last two levels, whose loads range from
4 to 17 buffers over up to 160 um.

2.3 Divided clock
-----------------

``staging_q[10]`` (404.3 ps) is clocked through the gate, three BUFx4 delay buffers, of which the
last drives 110 um of M6 and M7 (79 ps slew, 47 ps), the two tree levels, and the SLVT repeater
``max_length16963`` that ``-repair_clock_nets`` put on a 145 um branch (M3 80 um, M6 62 um).
That branch reaches leaf 16 at a slew of 195 ps, with 64.5 ps of wire and 50.2 ps in the leaf
buffer. In run G's tree stage, where the balance needed no delay buffer, the ICGx1 itself drove
the wire to the tree's root at a slew of 255 ps (124 ps).

2.4 Estimate
------------

The tree stage estimated clock wires with the M5 values. On run F's routed tree that estimate
read the register clock pins 44.7 ps late on average, as the next table shows (estimate less
extraction, ps, SS). The trunk's estimated capacitance was 1.37 times the extracted.

======================================  =====================  ==================  ============
Clock wire values                       ``clk`` registers      ``clk`` SRAM pins   ``axi_clk``
                                        mean (p5 / p95)        mean                mean
======================================  =====================  ==================  ============
M5 (0.0193 kohm/um, 0.172 fF/um)        +44.7 (+39.0 / +50.0)  +51.9               +10.3
0.0193 kohm/um, 0.130 fF/um             +12.6 (+8.2 / +16.9)   +16.7               -14.3
0.0160 kohm/um, 0.125 fF/um             0.0 (-4.2 / +3.7)      +2.2                -21.3
======================================  =====================  ==================  ============

The last set matches the extracted per-micron values of the M6 and M7 trunk (0.125 fF/um,
21 ohm/um with vias). ``axi_clk`` reads 21 ps early with it because of the 145 um M3 branch.

3 Fix
=====

``flow/setup.tcl`` sets the clock wires to 0.0160 kohm/um and 0.125 fF/um, for the tree builder
and for every placement estimate after the tree. ``flow/cts.tcl`` now feeds each SRAM buffer
from the net above its stand-in's leaf, so the SRAM pin is at register depth, and removes leaf
buffers left with only dummy loads (three in each run). The divided clock gets its own BUFx16f
root beside the gate, fixed like the ``clk`` root, so that neither the ICGx1 nor a BUFx4 delay
buffer drives the wire to the AXI registers. Larger clusters (40 sinks, 50 um) were tried on
run G's placement and dropped, since they cut one level but raised the latest register to
360.5 ps and the skew to 85.4 ps. SRAM buffers placed at the driver of the branch net instead of
at the SRAM pin were tried on run H's placement (tree only, basis P below) and dropped too. The
latest register came back to 337.6 ps, but the SRAM pins rose to 426.7 ps at the end of their
long wires.

4 Results
=========

The tree stage was run from copies of run G's and run H's ``7_place.odb`` with the stage's
own command line and 2 to 4 threads, once with ``flow/cts.tcl`` and ``flow/setup.tcl`` of
``f7159ec`` (main) and once with those of ``9391a5d`` (new). Each ``8_cts.odb`` was read at SS
on the placement estimate with the fitted clock values (basis P). Some were also read after
global routing with the layers and adjustments of ``flow/global_route.tcl``, with the clock nets
of the estimate scaled by the class ratios of ``runs/estimates.rst`` (basis G). The results are given in the next table (ps, SS, late arrival
as the check reads it, min / mean / max).

======  ======  =====  =====================  =====================  =====================  ========  ============
Place   Tree    Basis  ``clk`` registers      ``clk`` SRAM pins      ``axi_clk``            ``clk``   ``axi_clk``
                                                                                            skew      skew
======  ======  =====  =====================  =====================  =====================  ========  ============
run G   main    P      290.9 / 313.4 / 330.4  332.2 / 355.8 / 372.9  320.3 / 338.6 / 370.8  82.0      50.5
run G   new     P      293.7 / 314.0 / 335.1  302.3 / 329.8 / 350.1  301.4 / 319.6 / 350.7  56.5      49.3
run H   main    P      292.7 / 313.6 / 338.5  336.5 / 356.7 / 386.4  359.6 / 367.4 / 386.4  93.8      26.9
run H   new     P      292.7 / 314.3 / 348.6  305.3 / 330.2 / 355.3  311.3 / 319.2 / 338.2  62.6      26.9
run G   main    G      280.3 / 300.7 / 314.1  320.7 / 338.4 / 354.5  319.4 / 342.0 / 372.4  74.2      52.9
run H   main    G      282.3 / 301.9 / 317.0  325.1 / 339.1 / 357.3  342.5 / 351.4 / 368.5  74.9      26.0
run H   new     G      282.5 / 302.9 / 321.6  294.7 / 309.5 / 325.4  323.4 / 332.2 / 349.3  42.9      25.9
======  ======  =====  =====================  =====================  =====================  ========  ============

"Run G, new" is the tree of ``11035bc``, without the ``axi_clk`` root buffer. Setup and hold
after the stage's repairs on run H's placement are given in the next table (ps). The stage's
own figures use each script's clock values, the common ones the fitted values for both.

=======================================  ===============  ===============
Reading                                  main             new
=======================================  ===============  ===============
Stage log, setup / hold                  -11.84 / +11.93  +0.02 / +11.76
Common basis, setup SS                   -44.66           +0.02
Common basis, hold SS / FF               +33.16 / -8.16   +33.12 / +11.76
Hold buffers inserted                    3,292            1,941
=======================================  ===============  ===============

The main tree's FF hold miss is on ``axi_clk`` scan-in paths (``class_thresh_q[8]``), whose
registers its M5 estimate had delayed by five buffers to 54 ps behind the ``clk`` mean.

5 Open
======

On run H's placement the new tree meets the insertion caps and the skew limit on basis G
(325.4 ps, 349.3 ps, 42.9 ps), but not the insertion cap on basis P, where the latest SRAM pin
(``u_hist_a1_s0``) reads 355.3 ps. Its buffer hangs on a last-level net with ten loads, 33 ps of
wire and a 104 ps slew at its input, which the placement estimate takes at the fitted values
while the global route puts that net on M6 and M7. The same nets carry the latest register
(``saved_rows[258]``, 348.6 ps on basis P, 10 ps later than with the main tree). A buffer part-way
along such a wire was not tried, and the spread of the last two tree levels was not
addressed. Neither basis meets the aim of 300 ps. The ``axi_clk`` mean is balanced on the
placement estimate and reads 29 ps behind the ``clk`` registers on basis G, which the delay
buffer removal of ``flow/global_route.tcl`` is meant to take up, but the mode-repair and
global-route stages were not run.

The trees were neither detailed-routed nor extracted. The project's clock-tree check was not
run on them, because on an unrouted database it still reads the M5 values. Basis P was fitted on
run F's tree alone and reads ``axi_clk`` about 21 ps early there, and basis G carries the class
ratios of one run. Clock slew was not checked, and the hold margins of ``flow/flow.mk``, measured
with the M5 values, were not measured again.

The figures were made with the scripts in ``flow/clock_compare``::

    env INPUT=<8_cts.odb> SDC=constraints/func.sdc THREADS=2 PARASITICS=placement \
        CLOCK_RC="0.0160 0.125" OUT=<tsv> PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 \
        openroad -no_splash -exit flow/clock_compare/clock_arrivals.tcl
    python3 flow/clock_compare/summary.py <tsv>

Basis G used ``PARASITICS=global_route GRT_SPEF=<spef>``, then ``tree_geometry.py`` and
``scale_spef.py`` on that SPEF, which was read back with ``PARASITICS=<scaled spef>``. Slack on
the common basis came from ``flow/clock_compare/slack.tcl``.
