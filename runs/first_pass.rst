======================================================
Run record: first passes through clock tree and routing
======================================================

1 Runs
======

The stages after placement were first built on the placed database of the previous RTL (commit
``4e832a1``, second placement run of ``runs/placement.rst``), whose setup was 1.1 ns short. The
same scripts were then run on run D of ``runs/timing_closure.rst``, the RTL of commit
``f3ed13b``. Both runs were made in working copies with the scripts of commit ``1cd997f``, at
8 and 6 threads. Neither is a ``make signoff`` from a clean checkout, and no sign-off verdict
exists yet for any mode.

2 Previous RTL, to GDS
======================

The run went through the tree, the mode repairs, global and detailed routing, the final
database, extraction, GDS and the per-mode reports. Stage times and memory are given below.

=================================  ==========  ===========
Stage                              Time        Peak memory
=================================  ==========  ===========
Clock tree and repair              15.5 min    2.2 GB
Mode repairs (mbist, scan)         21.1 min    2.1 GB
Global route and hold repair       6.0 min     3.5 GB
Detailed route                     68.6 min    17.2 GB
Final database, GDS, reports       6.2 min     3.6 GB
=================================  ==========  ===========

Global routing ended with no overflow at 20.9% usage. Detailed routing ended with 11
violations and no antenna violation. The final reports, with extracted parasitics, give the
figures below.

::

    func   setup_wns_ss_ps     -1073.9
    func   setup_tns_ss_ps   -573794.8
    func   hold_slack_ss_ps       10.7
    func   setup_wns_ff_ps      -327.1
    func   hold_slack_ff_ps      -14.9
    func   cells_SL               9663    8.6%
    func   cells                112245
    Design area 40296 um^2 54% utilization.

The setup miss is the RTL's, as at placement. The worst hold paths at FF are short shift and
capture paths in the Doppler correlators and loop (-14.9 ps on
``g_antenna[3].u_doppler_corr.operand_c_q[6]/SI``), which the hold repair on the global routes
did not foresee. A sign-off run on this database was started and had not finished when this
record was written.

3 Current RTL, to global route
==============================

On run D the tree and its repair gave, with placement parasitics at SS::

    worst slack max 0.26
    worst slack min 9.95
    tns max 0.00

The repair inserted 3,429 hold buffers after the tree, and 61 and 15 more in the ``mbist`` and
``scan`` modes. The project's clock check on the global-route database
(``make own-clock-tree``) reads::

    check clock_tree     PASS  clk 8017 sinks insertion 253.9 ps (limit 350) skew 42.9 ps;
                               axi_clk 486 sinks insertion 232.0 ps (limit 420) skew 24.9 ps;
                               22 macro clock pins; SS, placement estimate

Global routing needed 45 extra iterations and then had no overflow, at 17.8% usage and
1,076,648 um of wire. The stage's own report after hold repair gave a worst setup slack of
-886.3 ps (TNS -1.86 ns), while a separate timing run on the saved database with the written
route guides gave +92.0 ps in ``clk``. The difference was not resolved. The congestion map
(``runs/congestion.png``) shows the hot spots in the channels between the history macro pairs
and along the south edge of the macro band, where the lane logic meets the channels, while the
south-west and south-east corners of the core stay nearly empty.

Detailed routing started with 29,984 violations after its first iteration (the previous RTL had
4,144) and was stopped in its second iteration, to free the machine for other runs. It had not
converged.

4 What is fixed first
=====================

1. Spread the lane logic into the empty south corners and keep the channel mouths clear (soft
   blockages or a lower density over them), then judge the change at global route.
2. Settle the -886 ps report of the global-route stage against the +92 ps of the saved routes.
3. Route run D to the end, then run ``make signoff`` from a clean checkout. Hold at FF needs a
   margin that covers the routed shift paths.

5 Not run
=========

Detailed routing of the current RTL, its extraction and GDS, the sign-off command in any mode,
the drop analysis, DRC and LVS.
