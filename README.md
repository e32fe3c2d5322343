# Ancud-CE

Ancud-CE is the high-speed-train channel estimator and radio link monitor of one component
carrier of an LTE/NR handset modem. For four receive antennas it takes the TRS symbols of a
100 MHz, 30 kHz carrier from the FFT, keeps four TRS symbols of least-squares pilot estimates in
16 SRAM macros, tracks the Doppler shift and spread with a second-order loop over 64 bins,
interpolates the channel to all 45,864 REs of a slot, and sends a per-RE SINR and in-sync and
out-of-sync indications to link adaptation. It is one flat ASAP7 level, `ancud_ce`, with 22 SRAM
macros, a 941 ps core clock, a March C- memory BIST and 12 scan chains.

![Routed layout of run E](runs/route.png)

The design is **not signed off**. `make signoff` ran end to end on a clean checkout of commit
`1cae0a2` (run E, `runs/first_pass.rst`, 209 minutes) and gave SIGNOFF FAIL in four checks:
setup (two SRAM read paths, -288.0 ps at SS), slew (one tie cell driving 726 constant inputs),
one `axi_clk` leaf's clock slew at TT, and 11 routing markers between stacked SRAMs. Hold, IR
drop, DRC, LVS, equivalence and the gate-level bench passed in all three modes. Each miss
stands in `signoff/pending` with its figure, and `runs/signoff.csv` holds the run's figures.
The fixes for all but the clock slew are committed and not yet routed (section "What is closed
and what is open").

## RTL freeze

The RTL is frozen at commit `f3ed13b`, the RTL of run E. Its line coverage is 99.4% and its
branch coverage 98.6%, with no exclusion, and CI measures both on every landing. From here on
an RTL change needs a reason from a report, a review finding or a failing test, and is listed
with it in `runs/`.

The die is fixed at 344.25 x 229.50 um (1.5:1). Run E's routed cells, taps and macros cover
40,271 um2, which at 53% of the core gives that die on whole row pairs and sites. The
configuration holds it as a goal (`die_width_um`, `die_height_um`), and `flow/floorplan.py`
builds it. Run E itself still has the earlier 340.20 x 226.80 um die (53.9%).

## Targets and results

The table compares each target of the specification with the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slot throughput (`bench_slot_cycles`) | at most 91,728 cycles | 91,727 | run E, `signoff run` (test=workload) |
| History read to `sinr_` port | at most 16 cycles | 14 (probe), RTL assertion holds in every run | run E, own check `latency` |
| March C- on 22 macros | at most 3,000 cycles | 2,567 (bench), 2,569 from the AXI start | run E, own check `march_cycles` |
| BIST reports a corrupted macro and its address | every macro | 22 of 22, no false flag | run E, `make bist-faults` |
| Mutants caught | 26 of 30, 14 of 20 control | 100% and 90%; survivors 101 and 102 change no output | run E, `signoff run` (`runs/verification.rst`) |
| Line and branch coverage | 90% each | 99.4% lines, 98.6% branches | run E, `signoff run` |
| Synthesized cells | at most 1.5 x 100,000 | 91,928 | run E |
| Outline | 1.5:1 at 53% | 340.20 x 226.80 um, 1.500:1, 53.89% (own check fails, limit 0.5 points) | run E, own check `outline` |
| Scan chains | 12, lengths within 5% | 12 chains of 704 to 705 flops; shift simulation of 8,658 bits passes | run E, own checks `scan_chains`, `scan_shift` |
| Routed setup, SS, `func` and `mbist` | 0 ps | -288.0 ps, 2 endpoints (TT -209.0, FF -164.3) | run E, `signoff run` |
| Routed setup, `scan` | 0 ps | +6,983.2 ps at SS | run E, `signoff run` |
| Routed hold, all modes | 0 ps | +20.7 ps SS, +7.2 ps FF | run E, `signoff run` |
| Clock insertion, skew | 350 ps (420 ps `axi_clk`), 80 ps | 253.8 ps `clk`, 232.0 ps `axi_clk`; skew 42.8 and 24.9 ps | run E, own check `clock_tree` |
| SLVT share | at most 25% of cells | 0.6% | run E, own check `vt_share` |
| Static IR drop | at most 2.5% | 2.00% VDD, 2.32% VSS | run E, `signoff run` |
| Routing layers | signals M1 to M7, supply M8 and M9 | highest signal layer M7 | run E, own check `route_layers` |
| DRC, LVS | clean | 0 DRC, LVS passes; 11 router markers (M4 spacing) | run E, `signoff run` |
| Slew | 320 ps | 767 pins over, worst 11.1 ns (tie net) | run E, `signoff run` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact model and its generated cases, the
RTL (frozen), the self-checking bench with twelve runs, the BIST fault simulation, the three
per-mode SDCs, the flow from RTL to GDS, the project's own checks of the targets that the
sign-off command does not measure (`tests/checks/`), and one end-to-end `make signoff`.

Open:

* Setup. Run F (`runs/first_pass.rst`) adds repeaters and critical-net routing at the
  global-route stage and read +2.8 ps there. It has not been routed to the end or signed off.
* Three fixes are committed and have not yet run through routing: a tie cell for each constant
  load (`flow/place.tcl`), a 1.08 um gap between the stacked SRAMs (`flow/floorplan.py`), and
  the frozen die. Results of run E come from the flow of `1cae0a2`, without them. Run G took
  them through placement (+9.5 ps at SS, 727 tie cells, floorplan checks pass).
* The `axi_clk` clock pin with 69.7 ps of slew at TT (limit 60 ps) is not yet analysed.
* The fixes of DR-14 (TRS bursts separated by a gap), DR-15 (Doppler range of +-2 kHz) and
  DR-17 (backward extrapolation), and of their review findings DR-34 to DR-41, are in the RTL
  after the freeze and pass the bench, coverage and mutants (`runs/verification.rst`, section
  6). They have not been through the flow. DR-16 (pilot sequence origin), DR-26 (a table
  request while `axi_clk` is stopped and `rst_n` pulses) and DR-40 (history kept across a cell
  change, a rule for the modem) stay open in `doc/design_review.rst`.
* The cell count (91,928) is nearly twice the plan's 50,000. The prefix carry units added about
  12,000 cells, and the time interpolators still recompute each pilot's estimate on every RE.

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
| `make cts grt drt final gds final-report` | clock tree, routing, final database, GDS and per-mode reports |
| `make signoff THREADS=12` | the command of run E; `--record` rewrites `runs/signoff.csv` |
| `make own-checks`, `make own-faults` | the project's own checks, and their runs on broken netlists |
| `make handoff`, `make handoff-faults` | hand-off views in `build/handoff/`, each read back by its tool, and the read-back on broken views |
| `make handoff-compare`, `make pin-order` | timing model against flat timing at a few ports, and `doc/pin_order.rst` from the final database |
| `make unit-timing UNIT=name` | one unit synthesized and placed alone, with its worst slack |
| `make ci-flow`, `make early` | CI flow into `build/flow-ci/` and early sign-off on it |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level bench and the behavioural macro models |
| `model/` | bit-exact Python model, case generator and unit checks |
| `tests/` | generated cases, BIST fault simulation, own checks, check targets |
| `constraints/` | SDC for the `func`, `mbist` and `scan` modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS scripts |
| `signoff/` | sign-off configuration, locked limits, bump feed points and the pending list |
| `doc/` | specification, interface, integration notes, memory-test note, design review |
| `runs/` | table of runs, run records and the layout picture |
