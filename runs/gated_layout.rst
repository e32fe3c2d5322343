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
Global routes, ``func``          -56.7 (TNS -0.96 ns), 1,640     RUNO_GRT
                                 hold buffers, 0 overflow
Global routes, ``mbist``         +5.1, 53 hold buffers           RUNO_GRT_MBIST
Global routes, ``scan``          hold +2.2, 94 hold buffers      RUNO_GRT_SCAN
Setup ahead of routing           -55.9 to -4.5 (TNS -20 ps)      not reached
Detailed routing                 RUNN_DRT                        not reached
===============================  ==============================  ==============================

Run N's stages took 7 minutes for synthesis, 17 for global placement, 23 for placement, 12 for
the tree, 29 for the test modes after it, 65 for the global routes and 36 and 31 for their test
modes, with the machine shared with run O and the RTL work.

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

Not done
========

RUNNO_TAIL
