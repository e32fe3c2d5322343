==========================================
Run record: hold buffers and clock slew
==========================================

1 Hold buffers on the global routes
===================================

1.1 Where they sit
------------------

The global-route stage of run E ended its hold repair with::

    [INFO RSZ-0046] Found 7918 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8184 hold buffers.

and that of run F, from the same ``8_2_scan.odb``, with::

    [INFO RSZ-0046] Found 7919 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8021 hold buffers.

The new buffers are the ``hold*`` instances of ``9_grt.odb`` that ``8_2_scan.odb`` does not
contain. Each was followed forward through buffers to the pins it feeds, and back to the cell
that drives it. A buffer that reaches a scan-in pin (``SI``) is counted as shift, even where the
same net also feeds logic. The classes are given in the following table.

===========================  =============  =============
Class of the fed pins        Run E          Run F
===========================  =============  =============
Scan shift (``SI``)          7,549 (92.2%)  7,477 (93.2%)
SRAM input pin                  46             13
Functional (D pin or logic)    589            531
From an SRAM output              0              0
Total                        8,184          8,021
===========================  =============  =============

The same split holds for the endpoints. Timed on run E's ``8_2_scan.odb`` in ``func`` with the
placement estimate (clocks propagated), 8,785 endpoints have less than 30 ps of hold slack at
FF: 6,709 scan-in pins, 1,358 SRAM input pins and 718 functional pins. At SS there are 10, all
among them. No hold path
under 30 ps starts at an SRAM output.

1.2 Cause
---------

The chains are not the cause. Of the 8,454 hops in ``8_2_scan.odb``, 5,024 stay on one clock
leaf and 3,418 change leaf (12 start at a port), but the leaves they join arrive close together.
On 4,735 of the 6,709 shift paths, the capture clock is within 5 ps of the launch clock once the
common path is credited, so the two flops already share a leaf or hang on neighbouring ones.
Only 900 paths have 10 ps or more. At FF, a hop from QN to the next SI takes about 36 ps
(median), against a hold time of 6 ps and an uncertainty of 8 ps, so the hop has about 20 ps of
slack even with no skew at all. A margin of 30 ps therefore puts a buffer on nearly every hop,
wherever the chain runs. With the residual skew set to zero, as a stitch inside clock leaves
would at best achieve, only 1,040 of the 6,709 would clear 30 ps.

``flow/stitch.py`` is therefore left as it is. The count follows the margin, as the next table
shows (endpoints under each margin, same database and estimate as above).

==========  ======  ======  ==========  ======
Margin      Shift   SRAM    Functional  Total
==========  ======  ======  ==========  ======
10 ps            1       0           0       1
15 ps          788     365          63   1,216
20 ps        3,506     774         234   4,514
25 ps        5,744   1,083         414   7,241
30 ps        6,709   1,358         718   8,785
==========  ======  ======  ==========  ======

The tree stage and the two mode repairs already close hold at 10 ps on this estimate. Run E's
global-route stage took 82 minutes, of which 14 were routing and most of the rest hold repair.

1.3 Margin
----------

The margin is set by the parasitic calibration. Run E's final netlist was timed twice at FF,
once with the placement estimate and once with ``final.spef``. Every endpoint under 60 ps in
either reading was compared, and the estimate's optimism (estimate minus extracted) is given in
the following table (ps).

==========  =====  ======  ====  ====  ====
Class       Count  Median  P90   P99   Max
==========  =====  ======  ====  ====  ====
Shift       8,241     0.3   2.5   6.7  20.2
Functional  6,143    -0.1   1.5   5.7  14.6
SRAM input  1,648    -3.7   1.9  11.8  22.8
==========  =====  ======  ====  ====  ====

Of 16,032 endpoints, 64 are more than 10 ps optimistic, 20 more than 15 ps and 3 more than 20 ps.
These data support a margin of about 10 ps on the placement estimate for shift and functional
paths, and about 12 ps for SRAM inputs, which at 10 ps would leave 1 endpoint to repair here.
The global-route estimate was not compared with extraction. At the stage's end, run E read
+21.98 ps and sign-off +7.2 ps at FF, while run F read +5.08 ps and sign-off +9.0 ps.

2 Clock slew in the gated branch
================================

2.1 Cause
---------

In run E, ``u_axi_regs.staging_q[12]`` has no leaf buffer. The tree builder left the register
on a branch net of the ``axi_clk`` tree, and ``-repair_clock_nets`` split that net with one
buffer::

    [INFO RSZ-0047] Found 1 long wires.
    [INFO RSZ-0048] Inserted 1 buffers in 1 nets.

The new net (``net16951``, driven by ``max_length16963``, a BUFx16f in SLVT) runs 145 um from
the branch point to the leaf buffers 18 and 16, and the register sits on it about 20 um from
the driver. The branch was unchanged from the tree stage to the final database. Run F keeps run
E's tree, and its sign-off run read the same pin::

    fail slew/func/TT: 61.683 ps (at most 60), u_axi_regs.staging_q[12]$_SDFFE_PN0P_/CLK;
         1 of 8481 pins over

The earlier walk in ``flow/cts.tcl`` covered only the ``clk_root`` tree and followed only the
listed LVT buffers, so it could not see such a sink.

2.2 Fix
-------

After the build, ``flow/cts.tcl`` walks both trees (``clk_root`` and the gated ``axi_clk``)
through every buffer. A register or SRAM stand-in found on a net that also drives buffers is
moved to the nearest leaf net of the same root. In the check run this moved exactly one sink::

    cts: u_axi_regs.staging_q\[12\]$_SDFFE_PN0P_ moved from branch net16951 to leaf
         clknet_leaf_19_axi_clk, 33.4 um from its buffer

The trunk rule still lands on the same 66 nets.

2.3 Check
---------

The tree stage was run with the new script (commit ``e5a30b1``) on a copy of run E's
``7_place.odb``, 2 threads, 7.5 minutes. Clock pins of registers were read in one session for
each corner, on the placement estimate, against run E's ``8_cts.odb`` on the same estimate. The
results are given in the following table (ps).

======  ============================  =============================  =======================
Corner  Worst clock pin, run E        Worst clock pin, new tree      ``staging_q[12]``
======  ============================  =============================  =======================
SS      56.9 (``staging_q[12]``)      41.4 (``u_ici_ls.words_q``)    56.9 to 30.8
TT      52.9 (``staging_q[12]``)      35.3 (``u_ici_ls.words_q``)    52.9 to 24.6
FF      51.7 (``staging_q[12]``)      33.2 (``u_ici_ls.words_q``)    51.7 to 21.8
======  ============================  =============================  =======================

The estimate read 52.9 ps at TT where extraction read 69.7 ps, so the register was the worst
clock pin on both readings. The ``axi_clk`` latency spread (``report_clock_latency``) narrowed
from 124.0 to 98.1 ps at TT, and from 148.6 to 120.8 ps at SS. The ``clk`` tree is unchanged
(222.5 to 368.0 ps at TT, SRAM clock pins included). Setup and hold after the stage's repairs
are as in run E (+0.26 ps, +9.95 ps), with 3,436 hold buffers against 3,429.

3 Not checked
=============

The new tree was not routed, extracted or signed off, so its clock slew is known only on the
placement estimate. The long branch ``net16951`` remains, and its two leaf buffers see 176 ps
of input slew at TT, which the placement estimate keeps within limits at their registers.
No chain order inside clock leaves was written or measured, and hold repair was not rerun at any
margin. The scripts that traced the buffers and compared the parasitics are not part of the
flow.
