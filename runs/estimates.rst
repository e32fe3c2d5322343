=========================================================
Run record: wire estimates against extraction (run F)
=========================================================

1 Comparison
============

The global-route stage repairs slew, capacitance, setup and hold on
``estimate_parasitics -global_routing``. Run E read -886 ps there against -288 ps after
extraction, and hold came out 25 ps worse than its estimate, so the stage carried margins of
30 ps (hold), 20% (slew) and 10% (capacitance) that had not been measured. This record
measures the estimate error on run F, whose global-route database and extracted SPEF are both
in ``/var/cache/ancud_ce/run-f/flow``.

A copy of run F's ``9_grt.odb`` was routed again with the settings of
``flow/global_route.tcl`` (layer ranges, adjustments, ``-critical_nets_percentage 5
-resistance_aware``). The routes were estimated with the platform's layer values, then with
the placement estimate, and run F's ``final.spef`` was read at both corners in the same session.
Three sets of candidate layer values were estimated on the same routes afterwards. The tool
lines were::

    make rc-compare RC_GRT_DB=<copy of run F 9_grt.odb> RC_SPEF=/var/cache/ancud_ce/run-f/flow/final.spef THREADS=2

The session itself was run from ``flow/rc_compare.tcl`` with the candidates given by command
files. The committed script names them inline (``cal1`` to ``cal3``) and was not rerun in that
form. Routing took 16.6 minutes (0 overflow), each estimate and dump about 40 s.

The netlists match. All 109,321 nets of the SPEF are in the database with exactly the same pins,
and the four database nets missing from the SPEF are the unread one-pin address ports
(``axi_awaddr[1:0]``, ``axi_araddr[1:0]``). ``report_parasitic_annotation`` found 227
unannotated drivers after the SPEF was read. With the SPEF the session reproduced run F's final
report exactly (setup +11.2 ps at SS, hold +43.9 ps at SS and +9.0 ps at FF).

2 Sample
========

Every net was compared for total wire capacitance and resistance. Delay and slew were compared
at every load of the sample in the next table, 3,043 nets in all. Wire delay is the arrival at the
load less the arrival at the driver, at SS.

=======================  =====  =====  ==========================================
Class                    Nets   Loads  Selection
=======================  =====  =====  ==========================================
Clock leaf, ``clk``        282  8,201  nets that reach register clock pins
Clock leaf, ``axi_clk``     19    500  the same, below the divider gate
Clock trunk                 72    396  tree nets that drive buffers only (M6, M7)
Clock, SRAM pin             22     22  buffer to each SRAM clock pin
SRAM read, ``u_hist_*``  2,000  9,094  every ``rd_out`` net of the history macros
Long signal                300  1,028  the longest signal nets by half-perimeter
Random signal              300    570  drawn from the remaining signal nets
=======================  =====  =====  ==========================================

Endpoint slack was compared at all 19,413 setup and 19,386 hold endpoints (register data pins
and macro inputs). The margins below are taken over the endpoints whose extracted slack is under
100 ps (setup, 252 endpoints) or 60 ps (hold, 16,246 endpoints).

3 Results with the platform's values
====================================

The ratios of estimate to extraction by class are given in the next table, with the platform's
layer values on the global routes. Delay error is estimate less extraction at each load.

=======================  ========  ========  ==================  ===================  ========
Class                    C est/ex  R est/ex  Delay est/ext (ps)  Error p5 / p95 (ps)  Slew e/x
=======================  ========  ========  ==================  ===================  ========
Clock leaf, ``clk``          1.35      1.24  3.2 / 2.8           -1.2 / 1.8               1.08
Clock leaf, ``axi_clk``      1.20      1.23  3.8 / 3.4           -1.6 / 1.9               1.05
Clock trunk                  1.34      0.74  6.1 / 6.4           -2.6 / 2.1               1.04
Clock, SRAM pin              2.01      1.38  5.1 / 4.0           -0.1 / 2.3               1.06
SRAM read                    0.92      1.08  9.4 / 11.1          -10.3 / 2.5              0.97
Long signal                  1.02      1.18  17.6 / 16.6         -11.4 / 8.4              0.99
Random signal                1.13      1.23  2.2 / 2.7           -4.9 / 0.7               1.03
All 109,321 nets             1.13      1.20
=======================  ========  ========  ==================  ===================  ========

The estimate is high on short nets and clock leaves, and close on the long and SRAM read nets.
The fit of section 4 puts most of the excess on M2, probably because the global route reaches
pins through gcell centres. At 5% of their loads the SRAM read wires are 10 ps or more faster in
the estimate than extracted.

4 Layer values
==============

Three candidate sets were tried on the same routes. ``cal1`` scales every layer from M2 to M7
by 0.884 in capacitance and 0.833 in resistance, which matches the totals over all nets.
``cal2`` is a least-squares fit of the extracted R and C of the sample to its global-route
length on each layer (``flow/rc_compare/fit.py``). ``cal3`` takes only the fitted M2 values and
keeps the platform's elsewhere. The fitted values are given in the next table (resistance in
kohm/um, capacitance in fF/um).

=====  ==========  ============  ==========  ============
Layer  R platform  R fit (cal2)  C platform  C fit (cal2)
=====  ==========  ============  ==========  ============
M2         0.0462        0.0263       0.185         0.076
M3         0.0363        0.0287       0.154         0.146
M4         0.0203        0.0205       0.189         0.145
M5         0.0193        0.0173       0.172         0.186
M6         0.0119        0.0133       0.176         0.168
M7         0.0125        0.0135       0.147         0.159
=====  ==========  ============  ==========  ============

The worst slack of each estimate and of the extraction is compared in the next table (ps).

======================  ========  =======  =======
Parasitics              Setup SS  Hold SS  Hold FF
======================  ========  =======  =======
Extracted (run F SPEF)     +11.2    +43.9     +9.0
Global route, platform      -2.9    +55.3    +23.6
Global route, ``cal1``     +27.7    +48.8    +21.5
Global route, ``cal2``     +46.0    +37.1    +10.6
Global route, ``cal3``     +27.1    +37.5    +11.0
Placement estimate         -10.1    +20.0     -8.8
======================  ========  =======  =======

The error at each endpoint (estimate less extraction, ps) and of slew and capacitance is given in
the next table. A positive slack error means the estimate is optimistic.

======================  ===================  ========================  ========  ==========
Parasitics              Setup p50/p99/max    Hold p50/p99/p99.9/max    Slew p99  Wire C p99
======================  ===================  ========================  ========  ==========
Global route, platform  -16.9 / 45.3 / 50.9  1.5 / 12.2 / 26.8 / 35.9     1.265       1.361
Global route, ``cal1``  11.6 / 82.1 / 86.6   0.9 / 10.4 / 17.4 / 38.7     1.516       1.548
Global route, ``cal3``  47.9 / 80.1 / 83.7   -0.5 / 9.3 / 18.2 / 33.9     1.363       1.961
Placement estimate      27.1 / 95.1 / 102.8  0.0 / 12.0 / 23.8 / 38.6     1.320       1.440
======================  ===================  ========================  ========  ==========

Every lower set brings the worst hold estimate closer to the extraction, but turns setup
optimistic by 30 to 50 ps at the typical critical endpoint and raises the slew error on long
nets (load slew 0.78 of the extraction with ``cal3``). The error depends on net length more
than on layer, which per-layer values cannot follow. The platform's layer values are therefore
kept for the global-route estimate, where setup stays pessimistic in the median, and the
scatter is covered by the margins. ``set_wire_rc`` for signals and for clocks (M5) is left as it
was.

5 Margins
=========

Each margin is the measured error of the estimate alone, since the hold uncertainty of 8 ps is
in the SDC. They are set in ``flow/flow.mk``.

===================  ======  =====  ===========================================================
Margin               Before  After  Measured error
===================  ======  =====  ===========================================================
``GRT_HOLD_MARGIN``   30 ps  27 ps  global route, hold p99.9 26.8 ps at 16,246 endpoints
``GRT_SLEW_MARGIN``     20%    21%  global route, load slew p99 1.265 times the estimate
``GRT_CAP_MARGIN``      10%    27%  global route, wire capacitance p99 1.361 times the estimate
``HOLD_MARGIN``       10 ps  12 ps  placement estimate, hold p99 12.0 ps at 16,246 endpoints
===================  ======  =====  ===========================================================

Release 1.1 keeps the global routes' hold margin at the 99th percentile, 12 ps, and leaves the
tail to the ECO's swaps and buffers after extraction. Hold after the tree is repaired to zero,
since the global routes repair it again (``runs/power.rst``, section 4).

Setup repair at global route keeps no margin. Its estimate is 16.9 ps pessimistic in the median,
but 1% of the critical endpoints read up to 51 ps better than extracted.

6 Not checked
=============

The new margins have not been run through the flow, so the number of hold buffers they give is
not known. The comparison uses run F alone, in ``func`` mode, and the slew ratio was taken over
all loads rather than those near the 320 ps limit. The capacitance margin was taken from wire
capacitance alone, without the pin loads that dilute it. The routes were made again on run F's
final netlist, so they are close to, but not the same as, the guides its detailed router
followed. The 227 unannotated drivers were not examined. A clock estimate with both the M5 and
M6 resistance (``set_wire_rc -clock -layers``) was not tried. No sign-off run was made.
