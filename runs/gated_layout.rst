=================================================================
Run record: the gated RTL through routing, runs N, O, P, Q and R
=================================================================

Runs
====

Run N is ``make signoff THREADS=8`` on a clean checkout of ``c12cf61``, the gated RTL before the
three repairs, run as a trial of the release 1.1 flow past the global routes. Run O is
``make signoff THREADS=10`` on a clean checkout of the repaired RTL (``9a11efb``), started after
the last RTL change. Its checkout was moved forward to later commits while it ran, each of which
changed only documents, the bench or scripts of stages that it had not reached. Runs P and Q
continue run O's database with a last ECO round (section "The last ECO round: runs P and Q"), and
run R adds a stage that routes again the wires left too close to the clock trunks (section
"Trunk spacing: run R").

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
Global routes, ``scan``          hold +2.2, 94 hold buffers      hold +12.1, 68 hold buffers
Setup ahead of routing           -55.9 to -4.5 (TNS -20 ps)      -38.9 to +0.5 (new global routes)
Detailed routing                 0 violations, 0 antenna, 52%    0 violations, 0 antenna, 53.4%
ECO on the routes                +5.1, hold FF -4.0 before 6     ``mbist`` -63.5 (extracted);
                                 buffers; buffers not routed     repair, 407 hold buffers, full
                                                                 route: setup met, hold FF -4.6
Final database, ``signoff run``  not reached                     FAIL: hold FF -3.7 (func,
                                                                 mbist), scan_en hold -17.5,
                                                                 2 slew pins at 371 ps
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

That route gave 0 violations after six passes (28 minutes of routing, 4 h 13 min of CPU) and 0 antenna violations, with the
design area at 40,899 um2 (53.43% of the core). Its final database met setup in every mode and
hold at SS, and missed hold at FF (the flow's final report, extracted)::

    func   hold_wns_ff_ps         -4.6
    mbist  hold_wns_ff_ps         -4.6
    scan   hold_wns_ff_ps         -3.1

at 14 endpoints in func, none of which the first round had planned
(``g_antenna[0].u_doppler_corr.s_carry_q[12]/SI`` the worst, then scan inputs in ``u_sinr`` and
data inputs in ``u_pass_ctrl`` and ``u_doppler_loop``). The full route had routed the clock nets
again too, which moved the arrivals at those registers by a few ps. A second round of the
ECO's sessions on these routes (``10_4_*``, commit ``36f1da1``) swapped thresholds in ``mbist``
(hold at FF -4.6 to -1.9 ps) and planned one buffer at each of 6 endpoints: two release copies'
reset pins and a scan enable in ``scan`` (-6.2 ps), and three scan inputs and one data input.
``flow/eco_hold_route.tcl`` inserts them with every other cell held, removes the wires of the
1,010 nets with a pin within 3 um of a new buffer, against the DRT-1231 of the first round, and
routes incrementally (commit ``2698881``). Its first try stopped in the third pass::

    [ERROR DRT-1231] Pin u_axi_regs.aw_addr_q\[8\]$_SDFFE_PN0P_/SI does not have access point

on a scan input whose net it had not touched. The stage now runs again, as often as four times,
with such a pin's net routed anew too, and ``flow/eco_hold_pins.txt`` lists that pin from the
start (commit ``e6f1bf2``). With it the route ended with 0 violations after six passes in
13 minutes (1 h 49 min of CPU at 10 threads).

Sign-off of run O's first final database
========================================

``make signoff`` went on from that final database (the flow of commit ``7690fc9``): ``signoff run --record`` in all three modes, the own checks, the BIST fault runs
and the hand-off views, in the build folder of run O (the second round above ran in a copy of
that folder). The command's verdict lines were::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  bench        13 of 13 items passed, 105 s
    PASS  placement    4 of 4 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  lvs          7 of 7 items passed, 498 s
    PASS  grid         7 of 7 items passed, 1041 s
    PASS  drc          3 of 3 items passed, 2427 s
    PASS  mutants      2 of 2 items passed, 2450 s
    PASS  crossings    7 of 7 items passed, 2502 s
    PASS  rtl          6 of 6 items passed, 2543 s
    PASS  gatesim      20 of 20 items passed, 2673 s
    PASS  parasitics   3 of 3 items passed, 3077 s
    FAIL  electrical   10 of 19 items passed, 3078 s
            fail slew/func/SS: 2 pins over; worst _127618_/B1 0.371 ns (at most 0.32), _126921_/A2 0.3709 ns (at most 0.32)
    FAIL  slack        61 of 66 items passed, 3082 s
            fail hold/func/FF: -0.003734 ns (at least 0), u_sinr.ici_rows[81]$_SDFF_PN0_/QN to u_sinr.ici_rows[41]$_SDFF_PN0_/SI; 8 of 21324 endpoints miss, by 0.01615 ns in all
            fail hold/mbist/FF: -0.003734 ns (at least 0), u_sinr.ici_rows[81]$_SDFF_PN0_/QN to u_sinr.ici_rows[41]$_SDFF_PN0_/SI; 8 of 21453 endpoints miss, by 0.01615 ns in all
            fail hold/scan/SS: -0.011352 ns (at least 0), scan_en to g_antenna[1].u_doppler_corr.s_sum_q[7]$_SDFF_PN0_/SE; 22 of 30443 endpoints miss, by 0.1273 ns in all
            fail hold/scan/FF: -0.017513 ns (at least 0), scan_en to g_antenna[1].u_doppler_corr.s_sum_q[7]$_SDFF_PN0_/SE; 30 of 30443 endpoints miss, by 0.2628 ns in all
    PASS  corners      14 of 14 items passed, 3082 s
    PASS  exceptions   3 of 3 items passed, 3998 s
    PASS  constrained  26 of 26 items passed, 3998 s
    FAIL  clocks       18 of 21 items passed, 3998 s
            fail slew/func/TT: 60.901 ps (at most 60), g_antenna[2].u_doppler_corr.operand_a_q[10]$_SDFF_PN0_/CLK; 6 of 9017 pins over
    PASS  sdc          29 of 29 items passed, 3999 s
    PASS  macros       15 of 15 items passed, 4003 s
    PASS  power        3 of 3 items passed, 4168 s
    PASS  ir           2 of 2 items passed, 4725 s
    PASS  routing      6 of 6 items passed, 5033 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=88.902 period_ns=0.941 setup_slack_ns=0.008689 hold_slack_ns=-0.017513 ...
    SIGNOFF FAIL ancud_ce (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its other figures: power 88.9 mW on the workload at TT (release 1.1's goal of at most 90.0 mW
is among the goals that passed; 97.4 mW in release 1.0), clock power 8.4 mW, static drop 2.30%
on VDD and 2.29% on VSS, port skew 31.9 ps on ``clk`` and 3.1 ps on ``axi_clk`` at SS, clock
skew 69.5 ps, clock latency 279.6 ps, wire length 941,176 um. The command rewrote
``runs/signoff.csv`` with these figures (``--record``); that file is not committed from this
run, so it keeps the figures of release 1.0's run J, the run that signed off.

The slew misses are the same on every mode and corner (the TT and FF lines are left out above):
one net of the history read select, ``net23330``, driven by the repair buffer ``wire23342``
(BUFx16f) to three AO221 loads beside ``u_hist_a0_s3``, whose route from the ECO's full route
is long enough for 371 ps at its far end. The flow's ECO round counted the same two pins
(``slew 2``) and has no step that repairs slew after routing.

The hold misses of func and mbist at FF are 8 endpoints by at most 3.7 ps, most of them among
the 6 that the second round buffers. The flow's timing read them 1.8 ps better than sign-off
(``hold_ff -1.9`` after the swaps), so a plan that aims at +2 ps leaves too little.

The scan misses are new with the gated RTL. Sign-off times ``scan_en`` from the port budget's
reference register (``u_sinr.product_rows[10]``, clocked through the gate
``u_sinr.u_gate_weight.u_icg_leaf_751`` at 177.9 ps at FF) to the scan enables of registers
behind other gates (``g_antenna[1].u_doppler_corr.u_gate_pipeline.u_icg_leaf_71``, 225.2 ps),
so the spread of the gated leaves' arrivals, 47 ps here, comes into the hold check of the port.
The flow's scan sessions read hold +0.4 ps at SS and -6.2 ps at FF on these routes, and
planned no buffer on the ``scan_en`` path. Why the flow and sign-off differ by 11 to 12 ps on
it has not been found. A probe on the final database with the flow's scan view (``setup.tcl``,
``open_clock_gates``, the final SPEF at both corners) shows that the reference register is not
sign-off's: with the SDC read before the parasitics, as ``flow/eco.tcl`` reads it, the budget
counts from ``g_antenna[2].u_doppler_corr.square_sum_q[10]`` (worst hold at FF -6.2 ps), and with
the parasitics first from ``g_lane[0].u_time_interp.saved_rows[12]`` (-3.7 ps). The register is
picked from the arrivals at the time the SDC is read, so the flow's sessions and sign-off time
``scan_en`` from different registers; that is the first lead, not a finding. (The last ECO round
below found the cause, and it is not this one.)

The own checks passed on this database (build paths and the lists of cells left out are cut from the lines)::

    check scan_shift     PASS  12 chains, 9202 bits compared over 1516 cycles, 8990 flops; Icarus on the netlist of final.odb (362 s)
    check reset_x        PASS  12 one-bit outputs known in each of 32 cycles after rst_n (4 cycles) and axi_rst_n (6 cycles) in 3 orders from unknown flops (45 s)
    check clock_tree     PASS  clk 8545 sinks insertion 337.6 ps (limit 350) skew 77.6 ps; axi_clk 494 sinks insertion 292.4 ps (limit 420) skew 7.0 ps; 22 macro clock pins; SS, extracted (127 s)
    check outline        PASS  die 344.25 x 229.50 um, 1.500:1; utilization 53.43% (cells 14657, taps 259, macros 25983 um2 over core 76545 um2, 680508 fill and 0 decap cells left out) (12 s)
    check vt_share       PASS  SLVT 1.7% of 102279 cells (limit 25%); LVT 90467, RVT 10051, SLVT 1761 (11 s)
    check latency        PASS  read_to_port_cycles 14 cycles (limit 16; 1 figure, 14) (318 s)
    check march_cycles   PASS  bist_cycles 2569 cycles (limit 3000; 3 figures, 2569, 2567, 2567) (6 s)
    check scan_chains    PASS  12 chains of 749 to 750 flops, spread 0.13%, 8990 of 8990 scan flops; 27 synchronizer flops off the chains, no chain ends on a first stage (14 s)
    check route_layers   PASS  104695 signal and clock nets, highest metal M7; supply on M8, M9 (41 s)

and the 23 BIST fault runs passed (each macro reported with its address, 2,569 cycles from the
``MBIST_CTRL`` write to ``mbist_done``). The clock skew of 77.6 ps lies close to the limit of
80 ps. The hand-off views were written and each was read back by its tool (GDS, LEF, the three
Liberty models, the netlists, both SPEF files and the three SDCs: 8 read-back checks, all PASS).

The last ECO round: runs P and Q
================================

Probes on the second round's final database (``flow/setup.tcl`` and the flow's SPEF, or one corner
with sign-off's order of reading) found the cause of each of the three misses:

* ``scan_en`` hold. The flow's scan sessions never timed the 22 scan enables that sign-off
  found short. ``open_clock_gates`` in ``flow/setup.tcl`` holds each clock gate's SE at 0 so
  that the clock passes in scan mode, but it names each pin from the database, whose instance
  names keep their backslashes, and its ``get_pins`` adds a second escape and finds nothing for
  the 476 of 860 gates in generate blocks (``g_antenna[*]``, ``g_lane[*]``). Those gates stay
  closed by ``test_mode``, and every register behind them is untimed in the flow's scan view:
  ``report_checks`` from ``scan_en`` to ``g_antenna[1].u_doppler_corr.s_sum_q[7]/SE`` gives "No
  paths found". With every SE pin held at 0 through its pin object, the same view reads scan
  hold -26.0 ps at SS and -22.9 ps at FF on these routes (sign-off: -13.9 and -20.0). Of the
  860 gates, 476 have brackets in their names, and after ``open_clock_gates`` exactly 476 SE
  pins read 1; the same count is the test by which ``flow/eco_final.tcl`` stops, so that test
  was seen to fail on the flow's old way of opening the gates. The
  reference register of the port budgets, the earlier lead, is not the cause: read after the
  parasitics, the flow's two-corner pick lies 3.2 ps (FF) and 13.7 ps (SS) earlier than the
  one-corner pick that sign-off makes at each corner, which makes the flow's port paths look
  worse, not better.
* Clock slew. The flow times SS and FF only; sign-off's limit of 60 ps is at TT. A session at TT
  read 60.90 ps at the 30 registers behind ``g_antenna[2].u_doppler_corr.u_gate_pipeline.u_icg_leaf_118``
  (ICGx4 RVT, 22.9 fF), as sign-off did.
* Slew. The ECO's full route led ``net23330`` 248 um, 191 um of it on M2 and M3 with 117 vias,
  between a driver and two loads 100 um apart. No stage repairs slew on the extracted wires.

``flow/setup.tcl`` is left as it is in these runs: every stage's signature includes it, so its
change would start the layout again from placement. The stages after ``10_5`` get the mends
instead (``6c81837`` and ``c56346c``):

* ``10_6_gates`` (``flow/eco_clock_gates.tcl``): a TT session swaps each clock gate whose
  registers see more than 57 ps to the next faster threshold of the same outline and pins.
* ``10_6_final_<mode>`` (``flow/eco_final.tcl``): one session a mode extracts, reads the SDC
  after the parasitics, holds every gate open by its SE pin object (and stops unless all 860
  read 0), raises the hold target of paths from input ports where the session's reference
  register reads later than the one-corner pick, plans hold buffers (those that every endpoint
  on one buffer's output net needs go in front of that buffer's input), and plans a buffer
  halfway along each net with a load above 300 ps at SS.
* ``10_7_final_route`` (``flow/eco_hold_route.tcl``): the buffers are inserted and routed
  incrementally, as the second round's were, with the wires of the nets beside them removed.
* ``10_8_*`` (``flow/eco_hold_swaps.tcl``, run Q): the cells of each path still below +2 ps of
  hold are swapped to the next slower threshold, mbist, func and scan in turn.

Run P is ``make signoff THREADS=10`` on a clean checkout of ``6c81837``, whose build folder began
as a copy of the second round's. The stages up to
``10_4`` kept their results by their signatures; ``10_5`` ran again, since its script had
changed, and gave the same 6 buffers and the same plans after it. Its figures, from the stage
logs::

    eco_clock_gates: 860 gates, worst register clock slew at TT 60.90 ps, target 57.0 ps
    eco_clock_gates: g_antenna[2].u_doppler_corr.u_gate_pipeline.u_icg_leaf_118 ICGx4_ASAP7_75t_R to ICGx4_ASAP7_75t_L, 60.90 to 52.69 ps
    eco_clock_gates: g_antenna[3].u_doppler_corr.u_gate_pipeline.u_icg_leaf_157 ICGx4_ASAP7_75t_R to ICGx4_ASAP7_75t_L, 58.49 to 50.58 ps
    eco_clock_gates: 2 swaps, worst register clock slew at TT 56.80 ps, 0 pins above the target
    eco_final: func  routed  setup_ss     8.5  hold_ss    16.4  hold_ff     0.1  slew     2
    eco_final: func  20 hold buffers planned at 20 pins, refused at 0:
    eco_final: func  slew 308.2 ps on _064582_, split planned
    eco_final: func  slew 312.1 ps on net17065, split planned
    eco_final: func  slew 317.9 ps on net23121, split planned
    eco_final: func  slew 370.9 ps on net23330, split planned
    eco_final: scan  860 clock gates held open by SE at 0
    eco_final: scan  routed  setup_ss  7267.7  hold_ss   -26.0  hold_ff   -22.9  slew     2
    eco_final: scan  reference of clk at slow: g_lane[0].u_time_interp.saved_rows[43]$_SDFF_PN0_/CLK, -13.7 ps from the one-corner pick
    eco_final: scan  reference of clk at fast: g_lane[0].u_time_interp.saved_rows[43]$_SDFF_PN0_/CLK, -3.2 ps from the one-corner pick
    eco_final: scan  2 buffers in front of scan_en_port_buffer10913/A for 22 endpoints on net10901
    eco_final: scan  18 hold buffers planned at 17 pins, refused at 0:
    eco_hold_route: 26 endpoints to buffer
    eco_hold_route: 4 nets to split
    eco_hold_route: 27 hold buffers inserted
    eco_hold_route: net net23330 split by a BUFx16f_ASAP7_75t_R at (109.1, 78.2) um for 2 loads
    eco_hold_route: wires of 7067 nets beside the new buffers removed
    eco_hold_route: routing violations 0

(mbist planned as func; the other three splits are left out). The incremental route took 22
minutes. The flow's final report then read setup met and hold at FF -3.4 ps in func and mbist,
at 5 endpoints in ``u_doppler_loop`` and ``g_antenna[2].u_doppler_corr`` that no plan had
listed: the route had removed and laid again the clock wires beside the new buffers.
Run P's ``signoff run`` was stopped after its ``rtl`` check, when run Q's database was ready, to
give run Q the machine; its later checks did not run.

Run Q is ``make signoff THREADS=10`` on a clean checkout of ``c56346c``, whose build folder began
as a copy of run P's. The stages up to ``10_7`` kept their results by their signatures, and the
new ``10_8`` sessions read::

    eco_hold_swaps: mbist routed  setup_ss     9.5  hold_ss    15.9  hold_ff    -3.4
    eco_hold_swaps: mbist swapped setup_ss     9.5  hold_ss    15.9  hold_ff     2.1
    eco_hold_swaps: mbist  16 swaps; short of the target after them: 0
    eco_hold_swaps: func  routed  setup_ss     9.5  hold_ss    15.9  hold_ff     2.1
    eco_hold_swaps: func  0 swaps; short of the target after them: 0
    eco_hold_swaps: scan  860 clock gates held open by SE at 0
    eco_hold_swaps: scan  routed  setup_ss  7201.4  hold_ss     9.8  hold_ff     2.2
    eco_hold_swaps: scan  0 swaps; short of the target after them: 0

The 16 swaps are launch flops, SDFHx1 from LVT to RVT. A trial of the same script on run P's
database, each mode from the same input, printed ``setup_ss -1428.2`` in scan after its swaps,
while the same 15 swaps applied alone in a fresh session left scan setup at +7,201.4 ps; the
figure of that session is not understood, and run Q's chained sessions did not show it. The
flow's final reports then read setup met in every mode, hold +15.9 ps at SS and +2.1 ps at FF in
func and mbist. The scan report reads -0.2 ps at FF at ``u_fft_ingest.data_q[63]/D`` from
``fft_data[63]``: ``flow/final_report.tcl`` reads the SDC before the parasitics and opens no
clock gate, so it times the ports from another reference register and leaves every gated register
out; the ``10_8`` scan session read +2.2 ps.

Run Q's ``signoff run --record`` in all three modes gave these verdict lines (the build path is
cut to ``build/``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  bench        13 of 13 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  lvs          7 of 7 items passed, 564 s
    PASS  crossings    7 of 7 items passed, 1750 s
    PASS  mutants      2 of 2 items passed, 1937 s
    PASS  drc          3 of 3 items passed, 1972 s
    PASS  power        3 of 3 items passed, 2131 s
    PASS  rtl          6 of 6 items passed, 2211 s
    PASS  gatesim      20 of 20 items passed, 2272 s
    PASS  placement    4 of 4 items passed, 2858 s
    PASS  parasitics   3 of 3 items passed, 3124 s
    PASS  electrical   19 of 19 items passed, 3124 s
    PASS  slack        66 of 66 items passed, 3129 s
    PASS  corners      14 of 14 items passed, 3129 s
    PASS  grid         7 of 7 items passed, 3247 s
    PASS  ir           2 of 2 items passed, 3720 s
    PASS  exceptions   3 of 3 items passed, 4512 s
    PASS  constrained  26 of 26 items passed, 4513 s
    PASS  clocks       21 of 21 items passed, 4513 s
    PASS  sdc          29 of 29 items passed, 4514 s
    PASS  macros       15 of 15 items passed, 4650 s
    FAIL  routing      5 of 7 items passed, 4934 s
            fail rules/Metal_Spacing/M6: 14 in build/checks/signoff/routing/violations.txt: _007267_ and clknet_4_0_0_clk_root at 52.761 50.240 um, _007267_ and clknet_4_0_0_clk_root at 52.764 50.240 um, _007267_ and clknet_4_0_0_clk_root at 60.732 50.240 um and 11 more
            fail rules/Metal_Spacing/M7: 5 in build/checks/signoff/routing/violations.txt: clknet_1_1_1_clk_root and u_pilot_history.u_hist_a3_s1.rdata[28] at 230.464 84.592 um, clknet_4_4_0_clk_root and clknet_leaf_43_clk_root at 24.064 96.176 um, clknet_4_4_0_clk_root and net22736 at 79.296 103.867 um and 2 more
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=88.899 period_ns=0.941 setup_slack_ns=0.009462 hold_slack_ns=0.002171 ...
    SIGNOFF FAIL ancud_ce (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

So the three misses of run O are closed: hold passes in every mode and corner (worst +2.2 ps at
FF, in func, mbist and scan), no pin is over the slew limit (worst 298.8 ps at SS), and the
clock slew is 56.9 ps at TT. The one check that fails is ``routing``: 19 spacing markers on M6
and M7, each involving a clock net, 14 of them involving the tree's branch and
trunk nets (``clknet_1_*``, ``clknet_2_*``, ``clknet_4_*``) and 5 leaf nets
(``clknet_5_9__leaf``, ``clknet_5_13__leaf``, ``clknet_5_15__leaf``). The tree's trunk routes on
M6 and M7 with a non-default rule, and sign-off holds those nets to the LEF's spacing. The
router of ``10_7`` reported 0 violations, and sign-off's DRC of the GDS passed. Run O's first
final database, routed in full, passed ``routing`` (6 of 6). ``signoff run --only routing`` on
the second round's final database (``10_5``, incremental) found 3 markers of the same kind::

    FAIL  routing      5 of 7 items passed, 920 s
            fail rules/Metal_Spacing/M6: 2 in .../violations.txt: clkbuf_5_8__f_clk_root_copy_35_clk and clknet_4_4_0_clk_root at 8.939 96.032 um, clknet_4_3_0_clk_root and clknet_5_6__leaf_clk_root at 98.772 50.896 um
            fail rules/Metal_Spacing/M7: 1 in .../violations.txt: clknet_4_4_0_clk_root and clknet_leaf_43_clk_root at 24.064 96.176 um

Two of them are among run Q's 19, and the third was routed again by ``10_7``. So both
incremental routes leave such markers, and the full route did not. In 18 of run Q's 19 pairs one
net is a clock net with no pin within 3 um of any ECO buffer, so neither incremental route
removed its wires, and the other net has such a pin (probe on the final database with the reach
of ``flow/eco_hold_route.tcl``; it counts all 444 ECO buffers, the first round's among them, so
it overstates which nets the incremental routes laid again). The incremental routes thus seem to
space new wires too close to kept clock wires without counting it; why is not found. A probe on
run Q's routed database removed the wires of the 14 other nets of the pairs and routed them
again incrementally (0 violations at the router): ``signoff run --only routing`` on it found 20
markers, the first ones at the very same places (``_007267_`` and ``clknet_4_0_0_clk_root`` at
52.761 50.240 um). The router holds these places legal. The trunk nets carry the flow's
non-default rule ``clock_trunk`` (triple width and double spacing on M6 and M7,
``flow/cts.tcl``), and sign-off holds them to the LEF's spacing instead; that rule's spacing is
below what the LEF asks of a wire that wide (section "Trunk spacing: run R").

Its other figures: power 88.9 mW on the workload at TT (66.2 mW in the macros, 8.4 mW of
clock), static drop 2.30% on VDD and 2.29% on VSS, port skew 31.6 ps on ``clk`` and 3.2 ps on
``axi_clk`` at SS, clock skew 70.2 ps, clock latency 280.0 ps, wire length 940,892 um, setup
+9.5 ps at SS. The command rewrote ``runs/signoff.csv`` with these figures (``--record``); that
file was not committed from this run, since it is not signed off. Its layout picture is
``runs/route_run_q.png``.

The own checks passed on run Q's final database (build paths cut)::

    check scan_shift     PASS  12 chains, 9202 bits compared over 1516 cycles, 8990 flops; Icarus on the netlist of build/flow/final.odb (377 s)
    check reset_x        PASS  12 one-bit outputs known in each of 32 cycles after rst_n (4 cycles) and axi_rst_n (6 cycles) in 3 orders from unknown flops; Icarus on build/flow/1_synth.v (48 s)
    check clock_tree     PASS  clk 8545 sinks insertion 339.2 ps (limit 350) skew 78.5 ps; axi_clk 494 sinks insertion 293.4 ps (limit 420) skew 7.6 ps; 22 macro clock pins; SS, extracted (171 s)
    check outline        PASS  die 344.25 x 229.50 um, 1.500:1; utilization 53.44% (cells 14661, taps 259, macros 25983 um2 over core 76545 um2, 680392 fill and 0 decap cells left out) (7 s)
    check vt_share       PASS  SLVT 1.7% of 102316 cells (limit 25%); LVT 90438, RVT 10117, SLVT 1761; 689298 macros, taps and fill left out (8 s)
    check latency        PASS  read_to_port_cycles 14 cycles (limit 16; 1 figure, 14) in build/checks-own/bench/workload.log (252 s)
    check march_cycles   PASS  bist_cycles 2569 cycles (limit 3000; 3 figures, 2569, 2567, 2567) in build/checks-own/bench/bist.log (5 s)
    check scan_chains    PASS  12 chains of 749 to 750 flops, spread 0.13%, 8990 of 8990 scan flops; 27 synchronizer flops off the chains, no chain ends on a first stage (12 s)
    check route_layers   PASS  104732 signal and clock nets, highest metal M7; supply on M8, M9 (28 s)

The 23 BIST fault runs passed (2,569 cycles each from the ``MBIST_CTRL`` write), and the
hand-off views were written and read back, 8 checks, all PASS (``check handoff_gds`` to ``check
handoff_sdc``; both SPEF files with 0 nets with loads unannotated). ``make insertion
handoff-compare`` on the same database gave a ``clk`` register insertion of 223.3 to 339.2 ps at
SS (mean 280.0 ps) and a model that reads 12 to 28 ps more setup slack than flat timing at SS;
the integration notes keep release 1.0's figures, as run Q is not signed off.

The clock skew of the own check, 78.5 ps against 80 ps, and the outline, 53.44% against 53.5%,
leave little room. Run Q's stages after the copy took 11 minutes for ``10_8`` and 7 for the
final database, GDS, extraction and reports; ``signoff run`` took 82 minutes, beside the own
checks, the BIST fault runs and the hand-off views. Run P's ``10_5`` to ``10_7`` took 51 minutes.

Trunk spacing: run R
====================

Run Q's 19 routing markers have one cause. The trunk rule ``clock_trunk`` of ``flow/cts.tcl``
makes M6 and M7 wires 0.096 um wide, three times the minimum, at twice the minimum spacing,
0.064 um. The LEF's spacing table for M6 and M7 asks 0.072 um beside any wire wider than
0.033 um (``SPACINGTABLE PARALLELRUNLENGTH 0.0 WIDTH 0.0 0.032 WIDTH 0.033 0.072``), and
sign-off holds the trunk nets to that table. On the routing grid of 0.064 um, a wire on the
second track beside a trunk lies 0.064 um from it. The router held such wires legal.

Probes on run Q's ``10_8`` database (``flow/setup.tcl``, 7 or 10 threads; pairs of shapes closer
than the LEF's spacing counted by the measurement of the stage below, run alone, which found 35
on that database):

* The rule's spacing, read from the database, was 64 database units on M6 and M7 against the
  LEF's 72 for a width of 96.
* With the rule raised to 72 and nothing removed, an incremental route counted 1 violation,
  mended it, and left 33 of the 35 pairs: it did not treat the kept wires beside the trunks as
  violations.
* With the rule raised to 72 and the wires of the 14 other nets of the pairs removed, the router
  laid them again at the same places and counted 0, and 37 pairs were left; ``signoff run
  --only routing`` on that database found 19 markers again, one of them at a new place
  (``clknet_5_6__leaf_clk_root`` and ``clknet_leaf_2_axi_clk_root``), which the measurement
  found too.
* With those 14 nets given a rule of their own, 0.072 um on M6 and M7, the router still left 7
  pairs, and again counted 0.

So the router does not hold a wire it lays to a kept trunk's rule. ``flow/eco_trunk_spacing.tcl``
(``24bf7f8``, ``db7c9e7``), a new stage ``10_7_1_trunk_spacing`` between the last incremental
route and the threshold swaps:

* raises the rule's spacing on M6 and M7 to the LEF's for the rule's width;
* measures every M6 and M7 shape of every net and supply strap against the trunk nets' shapes,
  with the LEF's spacing for the wider of the two (segments and the metal of vias);
* removes the wires of the nets found too close and puts a routing blockage 0.008 um thick
  0.072 um beside each side and end of every wide trunk shape, cut back where it would come
  within 0.048 um of a kept shape (or the LEF's spacing of a kept wide one), so that a new wire
  cannot take the second track beside a trunk;
* routes those nets incrementally, removes the blockages, measures again, and stops if any pair
  is left, if the router counts a violation or if a blockage remains.

On run Q's ``10_8`` database the measurement found 35 pairs of shapes between 14 nets and 9
trunk nets, at the places of sign-off's 19 markers, and on the second probe's database it found
the new pair that sign-off found there. That is the stage's closing check seen to fail on bad
inputs.

Run R is ``make signoff THREADS=10`` on a clean checkout of ``db7c9e7``, whose build folder began
as a copy of run Q's without its ``10_8`` and final results. The stages up to ``10_7`` kept their
results by their signatures, and the new stage and the ``10_8`` sessions read::

    eco_trunk_spacing: M6 rule width 96 spacing 64, LEF spacing for that width 72, rule spacing now 72 (database units)
    eco_trunk_spacing: M7 rule width 96 spacing 64, LEF spacing for that width 72, rule spacing now 72 (database units)
    eco_trunk_spacing: 66 trunk nets, 2796 shapes on M6 M7
    eco_trunk_spacing: 39056 shapes on M6 M7 measured against the trunks
    eco_trunk_spacing: before: 35 pairs closer than the LEF's spacing
    eco_trunk_spacing: wires of 14 nets removed: _007267_ clkbuf_5_8__f_clk_root_copy_35_clk clknet_leaf_2_axi_clk_root clknet_leaf_43_clk_root net14123 net15526 net16983 net22736 net23244 ...
    eco_trunk_spacing: 3387 keep-out strips beside the trunks, 924 of them cut at kept shapes
    eco_trunk_spacing: routing violations 0
    eco_trunk_spacing: keep-out strips removed, 0 obstructions left, 0 before the strips
    eco_trunk_spacing: after: 0 pairs closer than the LEF's spacing
    eco_hold_swaps: mbist routed  setup_ss     8.9  hold_ss    15.9  hold_ff    -3.5
    eco_hold_swaps: mbist swapped setup_ss     8.9  hold_ss    15.9  hold_ff     2.0
    eco_hold_swaps: mbist  16 swaps; short of the target after them: 0
    eco_hold_swaps: func  routed  setup_ss     8.9  hold_ss    15.9  hold_ff     2.0
    eco_hold_swaps: func  0 swaps; short of the target after them: 0
    eco_hold_swaps: scan  860 clock gates held open by SE at 0
    eco_hold_swaps: scan  routed  setup_ss  7201.4  hold_ss     9.7  hold_ff     2.1
    eco_hold_swaps: scan  0 swaps; short of the target after them: 0

The router's passes counted 50, 7, 5 and 0 violations, and the stage took 18 minutes at 10
threads. ``signoff run --only routing`` on the stage's database with fill added (before the
threshold swaps, which keep every wire) passed, 6 of 6, in a run of its own.

Run R's ``signoff run --record`` in all three modes, with the lock compared, gave these verdict
lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  bench        13 of 13 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  mutants      2 of 2 items passed, 1151 s
    PASS  rtl          6 of 6 items passed, 1237 s
    PASS  placement    4 of 4 items passed, 1565 s
    PASS  gatesim      20 of 20 items passed, 1686 s
    PASS  grid         7 of 7 items passed, 1938 s
    PASS  power        3 of 3 items passed, 2053 s
    PASS  lvs          7 of 7 items passed, 2227 s
    PASS  crossings    7 of 7 items passed, 2238 s
    PASS  drc          3 of 3 items passed, 2614 s
    PASS  parasitics   3 of 3 items passed, 2646 s
    PASS  electrical   19 of 19 items passed, 2646 s
    PASS  slack        66 of 66 items passed, 2648 s
    PASS  corners      14 of 14 items passed, 2648 s
    PASS  macros       15 of 15 items passed, 2648 s
    PASS  exceptions   3 of 3 items passed, 3564 s
    PASS  constrained  26 of 26 items passed, 3564 s
    PASS  clocks       21 of 21 items passed, 3564 s
    PASS  sdc          29 of 29 items passed, 3564 s
    PASS  ir           2 of 2 items passed, 3665 s
    PASS  routing      6 of 6 items passed, 3915 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=88.899 period_ns=0.941 setup_slack_ns=0.008864 hold_slack_ns=0.002056 ...
    SIGNOFF PASS ancud_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold passes at every corner in every mode, worst +2.1 ps at FF (``u_mbist.g_group[4].valid_copy_q``
to ``u_mbist.mismatch_q[16]``, in func, mbist and scan) and +15.9 ps at SS; setup +8.9 ps at SS
in func and mbist (0.6 ps less than run Q, from the nets routed again). No pin is over the slew
limit (worst 298.8 ps at SS), the clock slew is 56.9 ps at TT, the port skew 31.6 ps on ``clk``
and 3.3 ps on ``axi_clk`` at SS (37.4 ps in scan, against 500 ps there), the clock skew 70.2 ps
and the clock latency 280.0 ps at SS. Power is 88.9 mW on the workload at TT (66.2 mW in the
macros, 8.4 mW of clock), under the release 1.1 goal of 90.0 mW, and the static drop 2.30% on
VDD and 2.29% on VSS. Wire length is 940,896 um, and ``routing`` passes 6 of 6, with the note
that nets with a non-default rule were held to the LEF's spacing. The command rewrote
``runs/signoff.csv`` with these figures (``--record``), and that file is committed from this run.

The own checks passed on run R's final database (build paths cut)::

    check scan_shift     PASS  12 chains, 9202 bits compared over 1516 cycles, 8990 flops; Icarus on the netlist of build/flow/final.odb (320 s)
    check reset_x        PASS  12 one-bit outputs known in each of 32 cycles after rst_n (4 cycles) and axi_rst_n (6 cycles) in 3 orders from unknown flops; Icarus on build/flow/1_synth.v (39 s)
    check clock_tree     PASS  clk 8545 sinks insertion 339.3 ps (limit 350) skew 78.5 ps; axi_clk 494 sinks insertion 293.3 ps (limit 420) skew 7.5 ps; 22 macro clock pins; SS, extracted (127 s)
    check outline        PASS  die 344.25 x 229.50 um, 1.500:1; utilization 53.44% (cells 14661, taps 259, macros 25983 um2 over core 76545 um2, 680392 fill and 0 decap cells left out) (7 s)
    check vt_share       PASS  SLVT 1.7% of 102316 cells (limit 25%); LVT 90438, RVT 10117, SLVT 1761; 689298 macros, taps and fill left out (7 s)
    check latency        PASS  read_to_port_cycles 14 cycles (limit 16; 1 figure, 14) in build/checks-own/bench/workload.log (227 s)
    check march_cycles   PASS  bist_cycles 2569 cycles (limit 3000; 3 figures, 2569, 2567, 2567) in build/checks-own/bench/bist.log (3 s)
    check scan_chains    PASS  12 chains of 749 to 750 flops, spread 0.13%, 8990 of 8990 scan flops; 27 synchronizer flops off the chains, no chain ends on a first stage (11 s)
    check route_layers   PASS  104732 signal and clock nets, highest metal M7; supply on M8, M9 (23 s)

The 23 BIST fault runs passed (``run_bist_faults: all 23 runs passed``, 2,569 cycles each from the
``MBIST_CTRL`` write), and the hand-off views were written and read back, 8 checks, all PASS
(``check handoff_gds`` to ``check handoff_sdc``; both SPEF files with 0 nets with loads
unannotated and 152 drivers without a load). ``make insertion pin-order handoff-compare RUN="run
R"`` on the same build gave the insertion, the pin order and the model comparison of *Ancud-CE
Integration Notes*, sections 2 and 8, which now carry run R's figures: a ``clk`` register
insertion of 223.3 to 339.3 ps at SS (mean 280.0 ps), model insertion delays of 225.4 to 311.0 ps
at SS, and a model that reads 12 to 28 ps more setup slack than flat timing at SS. The layout
picture ``runs/route_run_r.png`` is run R's ``build/flow/final.png`` (``flow/route_picture.tcl``),
scaled to 640 pixels by ImageMagick's ``convert``.

Run R's stages after the copy took 18 minutes for ``10_7_1``, 8 for ``10_8`` and 7 for the final
database, GDS, extraction and reports; ``signoff run`` took 65 minutes, beside the own checks, the
BIST fault runs and the hand-off views. A CI rehearsal on a clean clone of ``db7c9e7`` with an
empty HOME passed in 22.2 minutes while that ``signoff run`` ran.

Not done
========

* Run Q is not signed off: ``signoff run`` fails ``routing`` on 19 spacing markers on M6 and M7
  beside the trunks. Run R mends them with stage ``10_7_1``. Why the router does not hold a wire
  it lays beside a kept trunk to the trunk's rule, raised or not, is not found, and
  ``flow/cts.tcl`` still creates the rule at 0.064 um until the next layout run from the tree.
* Run R's build folder began as a copy of run Q's, built over runs O and P; a build of
  ``db7c9e7`` from an empty folder has not been run. ``signoff run --release`` has not been run on
  run R.
* ``open_clock_gates`` in ``flow/setup.tcl`` still leaves 476 clock gates closed in the scan
  sessions of the tree, the global routes and the first two ECO rounds, and
  ``flow/final_report.tcl`` opens none, so those stages and the flow's scan report time no
  register behind those gates. Only the last ECO round times them. The fix in ``setup.tcl``
  waits for a layout run from placement.
* The incremental route of ``10_7`` removes the wires of every net beside a new buffer, clock
  nets among them, and moved hold by up to 3.4 ps at FF; ``10_8`` swaps thresholds for it. The
  scan session of a trial of ``flow/eco_hold_swaps.tcl`` printed ``setup_ss -1428.2`` after its
  swaps, which the same swaps applied alone did not show; that figure is not understood.
* Run O is not signed off. Its first final database fails ``slack`` (hold at FF in func and
  mbist, ``scan_en`` hold in scan), ``clocks`` (clock slew at 6 gated leaves) and ``electrical``
  (2 slew pins). The second ECO round buffers only the FF hold misses that the flow's own timing
  saw; it does not reach the ``scan_en`` hold, the two slew pins or the clock slew, so it is not
  expected to pass. Its ``make signoff``, in a copy of the build folder, routed those buffers
  with 0 violations (its first try, with the pin of the stopped try listed) and read hold at FF
  +0.1 ps in func and mbist and -0.1 ps in scan in the flow's final report. Its ``signoff run``
  had reached these lines when this was written::

      PASS  drc          3 of 3 items passed, 2174 s
      PASS  gatesim      20 of 20 items passed, 2435 s
      FAIL  electrical   10 of 19 items passed, 2969 s
              fail slew/func/SS: 2 pins over; worst _127618_/B1 0.3709 ns (at most 0.32), _126921_/A2 0.3708 ns (at most 0.32)
      FAIL  slack        63 of 66 items passed, 2970 s
              fail hold/scan/SS: -0.013879 ns (at least 0), scan_en to g_antenna[1].u_doppler_corr.s_sum_q[7]$_SDFF_PN0_/SE; 22 of 30443 endpoints miss, by 0.142 ns in all
              fail hold/scan/FF: -0.020013 ns (at least 0), scan_en to g_antenna[1].u_doppler_corr.s_sum_q[7]$_SDFF_PN0_/SE; 22 of 30443 endpoints miss, by 0.2549 ns in all

      FAIL  clocks       18 of 21 items passed, 3720 s
              fail slew/func/TT: 60.902 ps (at most 60), g_antenna[2].u_doppler_corr.operand_a_q[10]$_SDFF_PN0_/CLK; 6 of 9017 pins over

  so the second round closed hold in func and mbist, and the ``scan_en`` hold (now -20.0 ps at
  FF), the two slew pins and the clock slew stay. ``power`` passed after them (3,850 s); ``ir``,
  ``routing`` and ``goals`` had not ended when that run was stopped and are not recorded. The
  last ECO round above (runs P and Q) closed those three misses.
* The ECO's full route moves the clock wires too, so every hold figure from before it is void
  after it; it is the cause of the second round.
* Run N was a trial and is not signed off. Its RTL lacks the repairs.
* The outline check passes at 53.44% of the core against 53.5% at most in run Q, and the own
  clock-tree check at 78.5 ps of skew against 80 ps: the next repairs have little room in either.
* The BIST select drives the write data of 16 history macros through one flop; the repairs
  strung 20 buffers in series on it. Its ``mbist`` setup rests on the ECO's repair, with 9.5 ps
  of setup slack left over all modes in run Q's sign-off.
