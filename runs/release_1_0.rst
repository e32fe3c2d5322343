============================
Record: release 1.0
============================

1 Run
=====

Run J is ``make signoff THREADS=12`` on a clean clone of ``5e94baf``, in a clone where the lock check
runs, with ``build/`` a link to an empty folder. It started
at 11:10 and ended at 16:40 (UTC, 2026-12-24). While its own ``signoff run --record`` ran,
``signoff run signoff/ancud_ce.toml --release`` ran on the same build into a folder of its own.
The insertion table, the pin order and the model comparison of *Ancud-CE Integration Notes*
(sections 2.1, 8 and 8.3) were made from the same final database, in a hand-off folder of their
own (``make insertion pin-order handoff-compare RUN="run J"``).

Every database that the flow wrote, from the synthesized netlist to ``final.odb`` and the ECO
sessions' swap lists, equals byte for byte the one in run I's build folder after that folder was
rebuilt from the ECO stage with the fixed scripts (``runs/closure.rst``, section 5.7), by
``md5sum`` of each stage's output. The SPEF differs in its date line only, and the GDS has the
same geometry (KLayout's layout comparison). Run I's stage figures (``runs/closure.rst``,
section 5) therefore stand for run J's stages.

2 Verdicts
==========

The verdict lines of the run's own ``signoff run signoff/ancud_ce.toml --record``, in the order
printed, were::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 69 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        13 of 13 items passed, 129 s
    PASS  placement    4 of 4 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  coverage     3 of 3 items passed, 181 s
    PASS  crossings    7 of 7 items passed, 304 s
    PASS  lvs          7 of 7 items passed, 677 s
    PASS  grid         7 of 7 items passed, 988 s
    PASS  gatesim      20 of 20 items passed, 2102 s
    PASS  mutants      2 of 2 items passed, 2373 s
    PASS  drc          3 of 3 items passed, 2552 s
    PASS  macros       15 of 15 items passed, 2562 s
    PASS  parasitics   3 of 3 items passed, 2572 s
    PASS  electrical   19 of 19 items passed, 2572 s
    PASS  slack        66 of 66 items passed, 2575 s
    PASS  corners      14 of 14 items passed, 2575 s
    PASS  power        3 of 3 items passed, 2664 s
    PASS  rtl          6 of 6 items passed, 2838 s
    PASS  ir           2 of 2 items passed, 3147 s
    PASS  exceptions   3 of 3 items passed, 3222 s
    PASS  constrained  26 of 26 items passed, 3223 s
    PASS  clocks       21 of 21 items passed, 3223 s
    PASS  sdc          29 of 29 items passed, 3223 s
    PASS  routing      6 of 6 items passed, 3260 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_slot_cycles=91727 bench_bist_cycles=2567 bench_doppler_settle_symbols_0=23 bench_doppler_settle_symbols_1=27 bench_update_cycles=157 synth_cells=92767 die_area_um2=79005 core_area_um2=76545 cell_area_um2=14312 wire_length_um=9.1985e+05 power_mw=97.445 period_ns=0.941 setup_slack_ns=8e-06 hold_slack_ns=0.004042 timed_endpoints=68151 exceptions=10 excepted_endpoints=120 max_delays_ns=0.941
    SIGNOFF PASS ancud_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup and hold item of each mode and corner (``report.json`` of that run)::

    setup/func/SS | 8e-06 ns (at least 0), u_clock_reset.u_core_reset.g_copy[17].release_copy_q$_DFF_PN0_/QN to g_lane[1].u_time_interp.one_copy[8]$_SDFF_PN0_/D
    hold/func/SS | 0.035269 ns (at least 0), scan_in[10] to g_antenna[3].u_doppler_corr.square_sum_q[22]$_SDFF_PN0_/SI
    setup/func/TT | 0.15181 ns (at least 0), fft_first to u_fft_ingest.n_id_q[6]$_SDFFE_PN0P_/D
    hold/func/TT | 0.024932 ns (at least 0), scan_in[10] to g_antenna[3].u_doppler_corr.square_sum_q[22]$_SDFF_PN0_/SI
    setup/func/FF | 0.20905 ns (at least 0), fft_valid to u_fft_ingest.n_id_q[6]$_SDFFE_PN0P_/D
    hold/func/FF | 0.004042 ns (at least 0), u_pass_ctrl.coef_entry[0]$_SDFFE_PN0P_/QN to u_coef_table.u_coef_b3.u_ram/addr_in[0]
    setup/mbist/SS | 8e-06 ns (at least 0), u_clock_reset.u_core_reset.g_copy[17].release_copy_q$_DFF_PN0_/QN to g_lane[1].u_time_interp.one_copy[8]$_SDFF_PN0_/D
    hold/mbist/SS | 0.035269 ns (at least 0), scan_in[10] to g_antenna[3].u_doppler_corr.square_sum_q[22]$_SDFF_PN0_/SI
    setup/mbist/TT | 0.15181 ns (at least 0), fft_first to u_fft_ingest.n_id_q[6]$_SDFFE_PN0P_/D
    hold/mbist/TT | 0.024932 ns (at least 0), scan_in[10] to g_antenna[3].u_doppler_corr.square_sum_q[22]$_SDFF_PN0_/SI
    setup/mbist/FF | 0.20905 ns (at least 0), fft_valid to u_fft_ingest.n_id_q[6]$_SDFFE_PN0P_/D
    hold/mbist/FF | 0.004042 ns (at least 0), u_pass_ctrl.coef_entry[0]$_SDFFE_PN0P_/QN to u_coef_table.u_coef_b3.u_ram/addr_in[0]
    setup/scan/SS | 7.1385 ns (at least 0), scan_en to u_eesm_rlm.value[3]$_SDFFE_PN0P_/SE
    hold/scan/SS | 0.034937 ns (at least 0), scan_in[10] to g_antenna[3].u_doppler_corr.square_sum_q[22]$_SDFF_PN0_/SI
    setup/scan/TT | 7.5861 ns (at least 0), scan_en to u_eesm_rlm.value[3]$_SDFFE_PN0P_/SE
    hold/scan/TT | 0.02441 ns (at least 0), scan_in[10] to g_antenna[3].u_doppler_corr.square_sum_q[22]$_SDFF_PN0_/SI
    setup/scan/FF | 7.8568 ns (at least 0), scan_en to u_eesm_rlm.value[3]$_SDFFE_PN0P_/SE
    hold/scan/FF | 0.004042 ns (at least 0), u_pass_ctrl.coef_entry[0]$_SDFFE_PN0P_/QN to u_coef_table.u_coef_b3.u_ram/addr_in[0]

The worst setup path at SS in ``func`` and ``mbist`` is the reset release copy ``g_copy[17]`` into
lane 1's time interpolator (+0.008 ps), which the ECO's threshold swaps brought from -107.6 ps to
the first slack that is not negative (``runs/eco.rst``). The worst hold is an address pin of a
coefficient macro at FF (+4.04 ps).

3 Own checks, BIST fault runs and hand-off
=========================================

``make signoff`` then ran the project's own checks on the final database, the BIST fault runs and
``make handoff``. Every one passed::

    check scan_shift     PASS  12 chains, 8775 bits compared over 1446 cycles, 8577 flops; Icarus on the netlist of /var/cache/ancud_ce/runj-build/flow/final.odb (262 s)
    check reset_x        PASS  12 one-bit outputs known in each of 32 cycles after rst_n (4 cycles) and axi_rst_n (6 cycles) in 3 orders from unknown flops; Icarus on /var/cache/ancud_ce/runj-build/flow/1_synth.v (49 s)
    check clock_tree     PASS  clk 8132 sinks insertion 312.0 ps (limit 350) skew 60.2 ps; axi_clk 494 sinks insertion 270.0 ps (limit 420) skew 12.1 ps; 22 macro clock pins; SS, extracted (114 s)
    check outline        PASS  die 344.25 x 229.50 um, 1.500:1; utilization 52.98% (cells 14312, taps 259, macros 25983 um2 over core 76545 um2, 692470 fill and 0 decap cells left out) (6 s)
    check vt_share       PASS  SLVT 1.3% of 105161 cells (limit 25%); LVT 90453, RVT 13313, SLVT 1395; 701376 macros, taps and fill left out (6 s)
    check latency        PASS  read_to_port_cycles 14 cycles (limit 16; 1 figure, 14) in build/checks-own/bench/workload.log (189 s)
    check march_cycles   PASS  bist_cycles 2569 cycles (limit 3000; 3 figures, 2569, 2567, 2567) in build/checks-own/bench/bist.log (4 s)
    check scan_chains    PASS  12 chains of 714 to 715 flops, spread 0.14%, 8577 of 8577 scan flops; 27 synchronizer flops off the chains, no chain ends on a first stage (9 s)
    check route_layers   PASS  107500 signal and clock nets, highest metal M7; supply on M8, M9 (22 s)
    check handoff_gds    PASS  170 cells, top ancud_ce 344.25 x 229.50 um, fakeram_256x128, fakeram_256x64, fakeram7_256x32 referenced without layout as in the kit
    check handoff_lef    PASS  ancud_ce 344.25 x 229.50 um, 306 signal pins against 306 netlist ports, VDD 14 straps, VSS 14 straps, 9 of M1-M9 obstructed
    check handoff_liberty PASS  ancud_ce_ff.lib 193 inputs and 104 outputs timed, ancud_ce_ss.lib 193 inputs and 104 outputs timed, ancud_ce_tt.lib 193 inputs and 104 outputs timed, pins compared with the LEF
    check handoff_netlist PASS  ancud_ce.v: 105183 instances, 107506 nets, 0 without a kit cell
    check handoff_power_netlist PASS  ancud_ce.pg.v: 806537 instances linked to the kit's LEF, 0 supply pins off VDD and VSS
    check handoff_spef_ss PASS  ancud_ce_ss.spef on ancud_ce.v: 107506 nets, 0 nets with loads unannotated, 229 unannotated drivers without a load, 0 partly annotated
    check handoff_spef_ff PASS  ancud_ce_ff.spef on ancud_ce.v: 107506 nets, 0 nets with loads unannotated, 229 unannotated drivers without a load, 0 partly annotated
    check handoff_sdc    PASS  3 modes read on ancud_ce.v, every interface port with a budget
    run_bist_faults: all 23 runs passed

4 Release bars
==============

``signoff run signoff/ancud_ce.toml --release`` on the same build, into a folder of its own, gave
``release: true`` in its ``report.json`` and these lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 45 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  structure    7 of 7 items passed, 55 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        13 of 13 items passed, 124 s
    PASS  placement    4 of 4 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  crossings    7 of 7 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  grid         7 of 7 items passed, 325 s
    PASS  lvs          7 of 7 items passed, 676 s
    PASS  gatesim      20 of 20 items passed, 1955 s
    PASS  drc          3 of 3 items passed, 2467 s
    PASS  mutants      2 of 2 items passed, 2505 s
    PASS  parasitics   3 of 3 items passed, 2717 s
    PASS  electrical   19 of 19 items passed, 2717 s
    PASS  slack        66 of 66 items passed, 2720 s
    PASS  macros       15 of 15 items passed, 2720 s
    PASS  corners      14 of 14 items passed, 2720 s
    PASS  rtl          6 of 6 items passed, 2761 s
    PASS  power        3 of 3 items passed, 3128 s
    PASS  constrained  26 of 26 items passed, 3240 s
    PASS  exceptions   3 of 3 items passed, 3240 s
    PASS  clocks       21 of 21 items passed, 3240 s
    PASS  sdc          29 of 29 items passed, 3241 s
    PASS  routing      6 of 6 items passed, 3363 s
    PASS  ir           2 of 2 items passed, 3418 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ancud_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run compared the recorded figures (``record``, 20 of 20 items), which the plain run
only writes. Nothing is open: ``signoff/pending`` is empty, and no item failed.

5 Release 1.0
=============

Release 1.0 is the flow and RTL of ``5e94baf``, which run J built and signed off. The commits
after it change records, documents and ``flow/marker_windows.py``, an analysis script that no
``make`` target runs, so a clean checkout of the release's last commit builds the same
databases. The hand-off views are those of run J (``build/handoff`` of that run); the insertion
table, pin order and model comparison in *Ancud-CE Integration Notes* come from its final
database.

6 What was not run or stays open
================================

* The run's timing rests on the SRAMs' typical view at every corner, so the paths into and out of
  the macros and the hand-off models are estimates at SS and FF (sign-off's own note).
* Setup closes with +0.008 ps at SS in ``func`` and ``mbist``: no margin is left for a change of
  the extraction or the macros' views.
* The model comparison without derates was not repeated on run J's database.
* ``drt::check_drc`` on run I's routed database (the same database as run J's) reads 538 markers
  that neither the router nor sign-off's routing and DRC checks report (``runs/closure.rst``,
  section 5.8); the cause is not found.
* The simulation netlist was linked and read back, not simulated; the scan and reset checks ran
  on the final netlist and on the synthesized netlist as their lines say.
