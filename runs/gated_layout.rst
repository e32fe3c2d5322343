=======================================================
Run record: the gated RTL through routing, runs N and O
=======================================================

Runs
====

Run N is ``make signoff THREADS=8`` on a clean checkout of ``c12cf61``, the gated RTL before the
three repairs, run as a trial of the release 1.1 flow past the global routes. Run O is
``make signoff THREADS=10`` on a clean checkout of the repaired RTL (``9a11efb``), started after
the last RTL change. Its checkout was moved forward to later commits while it ran, each of which
changed only documents, the bench or scripts of stages that it had not reached.

The table below gives the figures of each stage at SS in the stage's own mode, from the stage
logs. Slack is in ps.

===============================  ==============================  ==============================
Stage                            Run N                           Run O
===============================  ==============================  ==============================
Synthesis                        86,043 cells, 36,436 um2        92,514 cells, 37,188 um2
Placement                        +5.6, hold +2.5, 50%            +8.2, hold +4.3, 52%
Tree and its repair              +0.3, 1,137 hold buffers        -24.7, 1,369 hold buffers
``mbist`` after the tree         +1.7, 37 hold buffers           -87.0, 59 hold buffers
``scan`` after the tree          hold +0.1, 54 hold buffers      hold +0.0, 65 hold buffers
Global routes, ``func``          -56.7 (TNS -0.96 ns), 1,640     -19.1 (TNS -0.11 ns), 1,770
                                 hold buffers, 0 overflow        hold buffers, 0 overflow
Global routes, ``mbist``         +5.1, 53 hold buffers           -39.0 before the repair, +1.6
                                                                 after it
Global routes, ``scan``          hold +2.2, 94 hold buffers      not finished
Setup ahead of routing           -55.9 to -4.5 (TNS -20 ps)      not reached
Detailed routing                 0 violations, 0 antenna, 52%    not reached
===============================  ==============================  ==============================

Run N's stages took 7 minutes for synthesis, 17 for global placement, 23 for placement, 12 for
the tree, 29 for the test modes after it, 65 for the global routes, 36 and 31 for their test
modes and 57 for detailed routing (42 of them in the router, 5 hours of CPU), with the machine
shared with run O and the RTL work. Run O's global-route stage took 90 minutes.

Setup on the split gates' enables
=================================

On run N's global routes the worst endpoints were 50 enable pins of the split copies of the ICI
pipeline gate::

    u_ici_ls.u_gate_pipeline.u_icg_leaf_604/ENA (ICGx4_ASAP7_75t_R)  1109.82  1166.48  -56.67 (VIOLATED)

The enable's ``!core_rst_n`` term starts at a reset release copy and passes the reset net's chain
of eight repair buffers before it reaches the gates, and the tree reaches the gates' clock pins
85 ps before the flops'. The stage's setup repair takes the worst endpoint only
(``-repair_tns 0``), and its hold repair of 1,640 buffers follows it. The ECO after routing only
swaps threshold flavours, and most cells of the path are SLVT already. On a copy of run N's
``9_grt.odb``, ``repair_timing -setup -repair_tns 100 -max_passes 200`` reached +4.8 ps in 49 s with
10 buffers and 13 resizes, hold +8.5 ps. The detailed-routing stage now repairs func setup that way
on the global routes before it routes, and in run N it took the worst slack from -55.9 to -4.5 ps.

Setup of the BIST select in run O
=================================

Run O's ``mbist`` session after the tree began at -500 ps on 1,321 endpoints and ended at -86.4 ps,
against +1.7 ps in run N. The path runs from the BIST select flop through a chain of about twenty
repair buffers to the write data of the history macros::

    u_pilot_history.u_hist_a3_s0.u_ram/wd_in[101] (fakeram_256x128)  1155.41  1242.14  -86.73 (VIOLATED)

Both runs have the same single select flop. The repair of fault 3 joins the FFT ingest's first-RE
transfer to the BIST controller's idle test, and the placement of run O is the first with that
connection. In run O's placement the select flop lies at x = 94.3 um and the controller's 340
cells at a mean x of 98.1 um, against 153.5 and 111.8 um in run N, so the controller moved toward
the FFT port on the west edge, away from the middle of the history band. The test-mode
sessions on the global routes now end with a setup repair over every violating endpoint, which
run O's sessions use.

ECO on run N's routes
=====================

Run N's first ``mbist`` ECO session read setup +0.9 ps and hold -8.7 ps at SS and -12.2 ps at FF
on the routes, and +5.1, +11.0 and -4.0 ps after the threshold swaps. Its hold-buffer plan, which
no earlier run had needed on this block, then crashed with signal 11. On the same database and
SPEF the plan's loop crashed at its second path end, right after the first end's ``get_property
slack_max``, because that query frees the path ends that ``find_timing_paths`` returned. The plan
now takes the pins and slacks first. The second session got past the plan, and
``flow/eco_apply.tcl`` then found no instance for a name with brackets
(``g_antenna\[1\].u_doppler_corr.partner1_q\[22\]$_SDFF_PN0_``), because reading the swap list as
a Tcl list dropped the backslashes of the database name. It now splits the line on blanks.
In the sessions that followed, the ECO read on the extracted routes, after the threshold swaps,
setup +5.1 ps in ``mbist`` and ``func`` and +7,166 ps in ``scan`` (10 ns clock), hold +11.0 ps
at SS in ``mbist`` and ``func`` and +8.4 ps in ``scan``, and hold at FF of -4.0 ps in ``mbist``
and ``func`` and -5.5 ps in ``scan``. It planned one hold buffer at each of 5 endpoints in ``mbist``, 2 in ``scan``
and 5 in ``func``, six pins in all and every one a scan input. The setup repair ahead of routing had therefore closed the split gates' enables, which
the ECO's swaps could not have done. ``flow/eco_route.tcl`` inserted the six buffers and
routed them incrementally. Its first pass left 47 violations, and the run had not finished
routing when this was written.

Run O after the global routes
=============================

Run O went on in the next session from its ``scan`` session on the global routes, in the same
build folder, with the checkout moved to the commits named below. Each stage whose scripts and
constraints were unchanged was kept by its content signature.

The ``scan`` session (``grt_mode.tcl``, 31 minutes) found 24 slew and one capacitance violation
that only scan mode sees (up to 1,018 ps at the scan enable's loads), inserted 227 buffers for
them and 16 more for long wires, and 68 hold buffers, and ended with hold +12.1 ps and the design
area at 40,865 um2.

The detailed-routing stage then stopped in its setup repair ahead of routing::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (66, 85) usage=65534 limit=3300

The repair had started an incremental global route on the guides read with the database, and
the router's usage count of one edge fell below zero. On those stored guides func read -101.4 ps
at the split ICI gate's enables (``u_ici_ls.u_gate_pipeline.u_icg_leaf_592/ENA``); the same cells on
``9_grt.odb``'s guides read +1.1 ps, and the difference is in the last nets' routes (the enable
net's slew at the gate 146.4 ps against 54.6 ps). ``flow/detail_route.tcl`` now routes the design
globally in its own session, with the global-route stage's options, before the repair
(commit ``d037434``). On those routes func read -38.9 ps at 5 endpoints
(``u_ici_ls.g_antenna[3].estimate_copy_q[2]``), and the repair (10 resizes, 2 buffers) took it to
+0.5 ps, hold +8.1 ps. Detailed routing ended with 0 violations after eight passes, 0 antenna
violations, in 31 minutes of routing (4 h 36 min of CPU at 10 threads), peak 19.3 GB.

The ECO sessions read on the extracted routes::

    eco: mbist routed    setup_ss   -63.5  tns_ss   -3336.3  hold_ss   -13.6  hold_ff   -24.8
    eco: scan  routed    setup_ss  7217.8  tns_ss       0.0  hold_ss    11.8  hold_ff   -21.9
    eco: func  routed    setup_ss    11.5  tns_ss       0.0  hold_ss    -6.5  hold_ff   -17.8

``mbist`` setup failed at the history macros of antenna 3 (``u_hist_a3_s0`` to ``s3``,
``wd_in``), on the path from the BIST select flop through 20 repair buffers in series
(``load_slew18555`` to ``load_slew18604``, 25 ps each) to the write-data multiplexers. On the
routed database before the ECO it read -40.9 ps; the ECO's 476 clock cells swapped to SLVT move
the macros' clock earlier and make it -63.5 ps. Threshold swaps cannot close it. The three
sessions planned hold buffers at 220 endpoints (216 in ``mbist``, most of them scan inputs in
``u_doppler_loop``, ``u_mbist`` and ``u_pass_ctrl``), and ``flow/eco_route.tcl``'s incremental
detailed route of them stopped after four minutes::

    [ERROR DRT-1231] Pin u_ici_ls.pick_sample_q\[5\]$_SDFF_PN0_/SE does not have access point

on a net that the ECO had not touched.

``flow/eco_route.tcl`` now repairs ``mbist`` setup on the extracted wires with a margin of 15 ps,
inserts the planned hold buffers and one more at each scan input (whose setup has nanoseconds to
spare), removes every detailed wire, routes the design globally again in its own session and
routes every signal net in detail from the new guides, as the routing stage does (commit
``7690fc9``). In run O the repair took ``mbist`` from -63.6 ps to +15.1 ps on the extracted wires
(46 buffers, 17 resizes), 407 hold buffers went in at the 220 endpoints, and ``mbist`` read
-9.8 ps setup and +3.6 ps hold on the new global routes, which are an estimate.

Not done
========

* Run O had reached the ``scan`` session on the global routes when this was written, and the end
  of the session stops it. No part of its layout was signed off. Its databases up to that stage are kept outside the repository, so that the next
  ``make signoff`` of the same commit starts there.
* Run N was a trial and is not signed off. Its RTL lacks the repairs.
* The ``mbist`` setup of run O's BIST select and the split gates' enables rest on the new repairs
  ahead of routing. Neither has been through routing and extraction in run O.
* The outline check wants 53% +-0.5 of the core (76,545 um2). Run N routed at 39,951 um2 (52.2%),
  below it. Run O had 40,799 um2 (53.3%) after the ``mbist`` session on the global routes, near the
  upper bound, with routing and the ECO still to add.
