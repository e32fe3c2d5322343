# Ancud-CE

Ancud-CE is the high-speed-train channel estimator and radio link monitor of one component
carrier of an LTE/NR handset modem. For four receive antennas it takes the TRS symbols of a
100 MHz, 30 kHz carrier from the FFT, keeps four TRS symbols of least-squares pilot estimates in
16 SRAM macros, tracks the Doppler shift (+-2 kHz) and spread with a second-order loop over 64 bins,
interpolates the channel to all 45,864 REs of a slot, and sends a per-RE SINR and in-sync and
out-of-sync indications to link adaptation. It is one flat ASAP7 level, `ancud_ce`, with 22 SRAM
macros, a 941 ps core clock, a March C- memory BIST and 12 scan chains.

![Routed layout of run J](runs/route.png)

Release 1.0 is **signed off**: run J, `make signoff THREADS=12` on a clean clone of `5e94baf`,
gave `SIGNOFF PASS ancud_ce` in `func`, `mbist` and `scan` at every corner, with the lock
compared, and every project check, the BIST fault runs and the hand-off read-backs passed
(`runs/release_1_0.rst`). `signoff run --release` on the same build is recorded there too. The
release is the commit `ebfcf0f`, tagged `release-1.0`; `git checkout release-1.0` and
`make signoff THREADS=12` build it again (run K of `runs/runs.rst` rebuilt it to the final
database and read the same power, 97.445 mW).

**The RTL of this branch is signed off too**, by run R, and is not yet a release. It differs
from release 1.0 in two ways.

* Three repairs of release 1.0's design. The SINR no longer counts the channel estimates' own
  noise as signal, so noise alone at the FFT port now raises `rlm_out_of_sync`
  (specification 6.3 and 6.9, `runs/sinr_noise.rst`). A strobe during a BIST run is dropped at
  once, without a pending pass or an overrun, and a BIST start that meets a symbol's first RE is
  refused without stalling the symbol (specification 3.1, 3.2 and 3.5, `runs/bist_control.rst`).
  The specification, interface and integration notes were corrected beside them.
* Release 1.1's power work, which lowers the logic power at the same clock, function, ports and
  limits, with a goal of at most 90.0 mW on the workload (`signoff/ancud_ce.toml`): 96 register
  clock gates on 6,715 of 9,017 flops in run O's synthesis (specification 8.1, DR-42 to DR-45), a
  clock tree step that hangs a gate in place of each leaf buffer, lower hold margins with an ECO
  stage for the endpoints still short after routing, release copies placed at their loads, and an
  ECO setup target of +5 ps (`runs/power.rst`).

Run R, `make signoff THREADS=10` on a clean checkout of `db7c9e7` with its build folder copied
from run Q's (the stages whose inputs had not changed kept their results by their signatures),
gave **SIGNOFF PASS ancud_ce** in `func`, `mbist` and `scan` at every corner, with the lock
compared; every own check, the 23 BIST fault runs and the 8 hand-off read-backs passed
(`runs/gated_layout.rst`, section "Trunk spacing: run R"). `runs/signoff.csv` holds its figures.

The layout of this RTL is runs O to R (`runs/gated_layout.rst`). Run O, `make signoff
THREADS=10` on a clean checkout of the repaired RTL, went over two sessions while the flow's
stages after the global routes were mended (`d037434`, `7690fc9`, `36f1da1`, `2698881`,
`e6f1bf2`); its `signoff run` failed hold of `scan_en` in `scan`, the clock slew at TT and the
slew of two pins. Probes found the causes: `open_clock_gates` in `flow/setup.tcl` leaves 476 of
860 clock gates closed in the flow's scan sessions, so the registers behind them were never
timed there; the flow does not time TT; and no stage repaired slew after routing. A last ECO
round (`6c81837`, `c56346c`) mends all three after the second round: clock gates to a faster
threshold at TT, hold and slew buffers planned with every gate open, an incremental route, and
threshold swaps for the hold that route moved. Run Q then failed only `routing`, on 19 spacing
markers on M6 and M7 beside the clock tree's trunk nets. The trunk rule of `flow/cts.tcl` spaces
its 0.096 um wires 0.064 um from their neighbours, while the LEF asks 0.072 um beside a wire
that wide, and the router does not hold a wire that it lays beside a kept trunk to the trunk's
rule. A stage after the last incremental route (`flow/eco_trunk_spacing.tcl`, `24bf7f8`,
`db7c9e7`) raises the rule to the LEF's spacing, measures every M6 and M7 shape against the
trunks, routes the 14 nets it finds too close again beside keep-out strips, and stops if any
pair is left; run R is that stage and the ones after it. Run N took the RTL before the repairs
through the same flow to the ECO after detailed routing. Every ECO stage of these runs is a
stage of `make signoff` (`flow/flow.mk`); no ECO script or metal patch is kept outside the flow.

![Routed layout of run R](runs/route_run_r.png)

## RTL freeze

The RTL is frozen at commit `9889b56` (`runs/rtl_freeze.rst`). It adds to the first freeze
(`f3ed13b`, the RTL of runs E to H) the Doppler range of +-2 kHz, the slot and symbol tags that
keep TRS bursts apart, the backward extrapolation of a pass without an older tap, and the fixes
of the review of that change and of the bench's second-review checks (`doc/design_review.rst`,
DR-14, DR-15, DR-17, DR-27 to DR-41). It has 92,789 cells after synthesis, 99.35% line and
98.05% branch coverage with no exclusion, and CI measures both on every landing. Run I took it
through the flow. From here on an RTL change needs a reason from a report, a review finding or a
failing test, and is listed with it in `runs/`. Since the freeze the RTL has gained release 1.1's
clock gates (`runs/power.rst`) and the three repairs above (`runs/sinr_noise.rst`,
`runs/bist_control.rst`).

The die is fixed at 344.25 x 229.50 um (1.5:1), from run E's routed area at 53% of the core. The
locked limits hold the die area to at most 79,010 um2, and `flow/floorplan.py` builds it. Runs E
and F have the earlier 340.20 x 226.80 um die, runs H and I the frozen one (79,005 um2).

## Targets and results

The table compares each target of the specification with the run that measured it. Rows measured
on the RTL give this branch's RTL: "this RTL" is `make ci` in a rehearsal on a clean clone of
`db7c9e7` with an empty HOME (`signoff run --only lock,design,bench,coverage,mutants`), the
commit of run R.
Rows of the layout give release 1.0's run J. The last column gives run R's final database, the
signed-off layout of this RTL (`signoff run`, own checks and `make bist-faults` of that run,
`runs/gated_layout.rst`).

| Target | Limit | Measured | Run | Run R (signed off) |
|---|---|---|---|---|
| Slot throughput (`bench_slot_cycles`) | at most 91,728 cycles | 91,727 | this RTL | 91,727 (`signoff run` bench) |
| Doppler step to +1.6 and -1.6 kHz | settles as the model | 23 and 27 symbols, equal to the model | this RTL (test=doppler) | as this RTL (same RTL) |
| History read to `sinr_` port | at most 16 cycles | 14 (probe), RTL assertion holds in every run | run J, own check `latency` | 14, own check `latency` |
| March C- on 22 macros | at most 3,000 cycles | 2,567 (bench), 2,569 from the AXI start | this RTL; run J, own check `march_cycles` | 2,567 (bench), 2,569 from the AXI start |
| BIST reports a corrupted macro and its address | every macro | 22 of 22, no false flag | this RTL (`make bist-faults`) | 22 of 22 |
| Mutants caught | 26 of 30, 14 of 20 control | 93.3% and 75%; seven survivors listed in `tb/pending` | this RTL | `mutants` PASS |
| Line and branch coverage | 90% each | 99.49% lines, 98.20% branches | this RTL | `coverage` PASS |
| Bench run time | at most twelve runs, under 40 s | ten runs, 30.1 s beside a sign-off run, 2,474,248 cycles | this RTL | `bench` PASS |
| Synthesized cells | at most 1.5 x 100,000 | 92,384 (this RTL, the CI flow's synthesis); 92,789 and 105,161 routed in run J | this RTL; run J | 92,362 synthesized (run O's synthesis), 102,316 routed |
| Outline | 1.5:1 at 53% | 344.25 x 229.50 um (79,005 um2), 52.98% | run J, own check `outline` and sign-off goals | 344.25 x 229.50 um, 53.44% |
| Scan chains | 12, lengths within 5% | 12 chains of 714 to 715 flops; shift simulation of 8,775 bits passes | run J, own checks `scan_chains`, `scan_shift` | 12 chains of 749 to 750 flops; shift of 9,202 bits passes |
| Routed setup, every mode and corner | 0 ps | +0.008 ps (no margin left by the ECO) | run J, `signoff run` | +8.9 ps |
| Routed hold, every mode and corner | 0 ps | +4.04 ps (FF); +33.4 ps at SS in the final report | run J, `signoff run` | +2.1 ps (FF), +15.9 ps (SS) |
| Clock insertion | 350 ps (420 ps `axi_clk`) | 312.0 ps at an SRAM clock pin, 270.0 ps `axi_clk` (extracted, SS) | run J, own check `clock_tree` | 339.3 ps, 293.3 ps `axi_clk` (own check) |
| Clock skew | 80 ps | 60.2 ps `clk`, 12.1 ps `axi_clk` | run J, own check `clock_tree` | 78.5 ps `clk`, 7.5 ps `axi_clk` (own check); 70.2 ps in `signoff run` |
| Port skew | 47.1 ps `clk`, 94.1 ps `axi_clk` (sign-off limit) | 17.3 ps `clk`, 6.6 ps `axi_clk` (SS) | run J, `signoff run` | 31.6 ps `clk`, 3.3 ps `axi_clk` (SS) |
| Clock slew | 60 ps | 39.3 ps at TT | run J, `signoff run` | 56.9 ps at TT |
| SLVT share | at most 25% of cells | 1.3% (clock cells swapped to SLVT) | run J, own check `vt_share` | 1.7% |
| Static IR drop | at most 2.5% | 2.32% VDD, 2.46% VSS | run J, `signoff run` | 2.30% VDD, 2.29% VSS |
| Routing layers | signals M1 to M7, supply M8 and M9 | highest signal layer M7 | run J, own check `route_layers` | M7 |
| DRC, LVS | clean | DRC 3 of 3 items, routing 6 of 6, LVS 7 of 7 | run J, `signoff run` | DRC 3 of 3 items, routing 6 of 6, LVS 7 of 7 |
| Slew | 320 ps | 0 pins over, worst 309.5 ps (SS) | run J, `signoff run` | 0 pins over, worst 298.8 ps (SS) |
| Power | reported | 97.4 mW | run J, `signoff run` | 88.9 mW |
| Power, release 1.1 goal | at most 90.0 mW | 97.4 mW on release 1.0's RTL | run J, `runs/power.rst` | 88.9 mW (goal passed in `signoff run`) |
| Hold buffers, release 1.1 | at most 2,000 | 2,205 on release 1.0's RTL with the new margins | run L, `runs/power.rst` | not counted; the ECO rounds added 407, 6 and 27 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact model and its generated cases, the
RTL (frozen again), the self-checking bench with ten runs, the BIST fault simulation, the three
per-mode SDCs, the flow from RTL to GDS with an ECO stage, the hand-off views (`make handoff`,
each read back by its tool, `runs/handoff.rst`), the integration and memory-test notes, and the
project's own checks (`tests/checks/`).

Open:

* This RTL is signed off by run R but is not a release: `signoff run --release` has not been run
  on it, and release 1.1's hold-buffer and run-time goals are not met (below). Run R's build
  folder began as a copy of run Q's, itself built over runs O and P, and only the stages whose
  signatures changed ran again; a build of this commit from an empty folder has not been run.
* The trunk rule that `flow/cts.tcl` creates still spaces M6 and M7 trunk wires 0.064 um from
  their neighbours; stage `10_7_1` raises it to the LEF's 0.072 um, and `flow/cts.tcl` keeps it
  until the next layout run from the tree. The router does not hold a wire that it lays beside a
  kept trunk to the trunk's rule, raised or not, so an incremental route ahead of `10_7_1` can
  leave such pairs, which that stage measures and routes again beside keep-out strips. Why the
  router does so is not found (`runs/gated_layout.rst`).
* `open_clock_gates` in `flow/setup.tcl` leaves 476 of 860 clock gates closed in the scan
  sessions of the tree, the global routes and the first two ECO rounds, and
  `flow/final_report.tcl` opens none, so the flow's scan figures before the last ECO round and
  its scan report leave the registers behind those gates out. The last ECO round times them
  (`flow/eco_final.tcl`, `flow/eco_hold_swaps.tcl`); the fix in `setup.tcl` would start every
  stage again from placement and waits for the next full layout run.
* The flow's stages after the global routes changed in run O and after it: the setup repair
  ahead of detailed routing starts from a global route of its own session (an incremental route
  from the stored guides stopped with GRT-0228), the ECO stage repairs `mbist` setup on the
  extracted wires and routes the design again in full, a second round routes its few hold
  buffers incrementally, and a last round swaps clock gates for the clock slew at TT, buffers
  hold and slew with every gate open, routes them incrementally, and swaps thresholds for the
  hold that the route moved (up to 3.4 ps at FF, as it routes the clock wires beside new
  buffers again), and routes again the nets that the incremental routes left too close to the
  clock trunks. Run R's power, 88.9 mW, meets the release 1.1 goal of 90.0 mW. The hold-buffer
  goal (2,205 on run L; run O's ECO rounds added 407, 6 and 27) and the four-hour run time are
  not met; runs O to Q took about eleven hours of stages over three sessions, failed tries
  included, and run R's stages 33 minutes more.
* Run R's clock skew, 78.5 ps in the own check against 80 ps, its hold at FF, +2.1 ps, and its
  utilization, 53.44% against 53.5% at most, leave little room for the next round of repairs.
* A single RE's SINR still carries the noise of its own estimate below about +10 dB, so a mean
  of `sinr_db` over REs lies far below the channel's SINR there (`runs/sinr_noise.rst`). Mutant
  92 of the repaired RTL survives, as its term cannot act in the pipeline's fixed timing; this
  is argued, not proven (`tb/pending`).
* `drt::check_drc` finds markers on every routed database that the router and sign-off do not
  report (538 in run I, 479 in run L). In run L, 440 of them touch a cell pin, 406 name one net
  only and 11 lie at the checker's tile edges (`flow/marker_classes.tcl`). Sign-off's DRC passed
  on release 1.0, so none is known to be an error in the GDS; why the checker and the router
  disagree is not found.
* Release 1.0 closes setup with +0.008 ps. The ECO's swaps now aim at +5 ps (run L reached
  +7.1 ps on release 1.0's RTL).
* The history read nets are closed by repeaters on the global routes. Fencing their loads beside
  the macros made placed timing worse and was removed (`runs/read_placement.rst`).
* The SRAM macros have a typical timing view only, so the sign-off timing of paths through them and
  the hand-off timing models are estimates at SS and FF.
* DR-16 (pilot sequence origin) and DR-40 (history kept across a cell change, a rule for the
  modem) stay open as stated operating conditions.

## Use

The project needs these tools, all installed on the build machine: `signoff` (the sign-off
command, which is the project's sign-off and is never modified by it), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3 with NumPy,
and ImageMagick's `convert` for the committed picture. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`).

The test command is

    make ci

It checks that the generated cases match the model, runs the model's unit checks, runs
`signoff run --only lock,design,bench,coverage,mutants`, the BIST fault simulation, the flow
through global placement with its constraint, macro, supply, floorplan and scan checks, and
`signoff run --early` on the placed database.

| Target | Result |
|---|---|
| `make signoff` | every result to GDS, `signoff run` in all three modes, the own checks, the BIST fault runs and the hand-off views |
| `make cases`, `make cases-check` | regenerate `tests/cases/` from the model, or check that it is current |
| `make bench`, `make mutants` | sign-off function checks on the RTL |
| `make bist-faults` | March C- with one corrupted macro model per run, 22 runs |
| `make synth floorplan pdn scan global-place stitch place` | flow stages into `build/flow/`, each from the last |
| `make cts grt drt eco final gds final-report` | clock tree, routing, ECO, final database, GDS and per-mode reports |
| `make signoff THREADS=12` | the command of runs E, I and J (runs O to R used `THREADS=10`); `--record` rewrites `runs/signoff.csv` |
| `make own-checks`, `make own-faults` | the project's own checks, and their runs on broken netlists |
| `make handoff`, `make handoff-faults` | hand-off views in `build/handoff/`, each read back by its tool, and the read-back on broken views |
| `make handoff-compare`, `make pin-order` | timing model against flat timing at a few ports, and `doc/pin_order.rst` from the final database |
| `make unit-timing UNIT=name` | one unit synthesized and placed alone, with its worst slack |
| `python3 model/link_levels.py` | the model's SINR and RLM outputs for one path at six SINRs (`runs/sinr_noise.rst`) |
| `make enable-duty` | the workload run with SAIF, and the duty of every clock gate's enable (`runs/enable_duty.txt`) |
| `make ci-flow`, `make early` | CI flow into `build/flow-ci/` and early sign-off on it |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level bench and the behavioural macro models (both locked), and the list of open sign-off items (`tb/pending`) |
| `model/` | bit-exact Python model, case generator and unit checks |
| `tests/` | generated cases, BIST fault simulation, own checks, check targets |
| `constraints/` | SDC for the `func`, `mbist` and `scan` modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS scripts |
| `signoff/` | sign-off configuration, locked limits and bump feed points |
| `doc/` | specification, interface, integration notes, memory-test note, design review |
| `runs/` | table of runs, run records and the layout picture |
