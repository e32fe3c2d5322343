# Ancud-CE

Ancud-CE is the high-speed-train channel estimator and radio link monitor of one component
carrier of an LTE/NR handset modem. For four receive antennas it takes the TRS symbols of a
100 MHz, 30 kHz carrier from the FFT, keeps four TRS symbols of least-squares pilot estimates in
16 SRAM macros, tracks the Doppler shift (+-2 kHz) and spread with a second-order loop over 64 bins,
interpolates the channel to all 45,864 REs of a slot, and sends a per-RE SINR and in-sync and
out-of-sync indications to link adaptation. It is one flat ASAP7 level, `ancud_ce`, with 22 SRAM
macros, a 941 ps core clock, a March C- memory BIST and 12 scan chains.

![Routed layout of run E](runs/route.png)

The design is **not signed off**. The last end-to-end `make signoff` is run E on a clean checkout
of `1cae0a2` (`runs/first_pass.rst`), which gave SIGNOFF FAIL in setup, slew, clock slew and
routing. Run F routed run E's tree with a new global-route stage and closed setup (+11.2 ps at
SS, the command's `slack` check passes in all modes). The project's clock-tree check, corrected to
read extracted parasitics, fails on run F with 385.8 ps of insertion and 94.3 ps of skew. Run H,
the flow of the current scripts from synthesis on the first-freeze RTL, placed the frozen die
and finished global routing at -10.1 ps on the estimate after 6,417 hold buffers. It routed with 0
violations and passes the outline check (52.75%), and its ECO stage met setup and hold in `func`.
A partial sign-off of run H fails in `mbist` and `scan` timing and on 49 slew pins
(`runs/closure.rst`). Each miss stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit `9889b56` (`runs/rtl_freeze.rst`). It adds to the first freeze
(`f3ed13b`, the RTL of runs E to H) the Doppler range of +-2 kHz, the slot and symbol tags that
keep TRS bursts apart, the backward extrapolation of a pass without an older tap, and the fixes
of the review of that change and of the bench's second-review checks (`doc/design_review.rst`,
DR-14, DR-15, DR-17, DR-27 to DR-41). It has 92,789 cells after synthesis, 99.35% line and
98.05% branch coverage with no exclusion, and CI measures both on every landing. It has not been
through the flow. From here on an RTL change needs a reason from a report, a review finding or a
failing test, and is listed with it in `runs/`.

The die is fixed at 344.25 x 229.50 um (1.5:1), from run E's routed area at 53% of the core. The
locked limits hold the die area to at most 79,010 um2, and `flow/floorplan.py` builds it. Runs E
and F have the earlier 340.20 x 226.80 um die, run H the frozen one.

## Targets and results

The table compares each target of the specification with the run that measured it. "RTL of
`9889b56`" is `signoff run --only design,bench,coverage,mutants` on that commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slot throughput (`bench_slot_cycles`) | at most 91,728 cycles | 91,727 | RTL of `9889b56` |
| Doppler step to +1.6 and -1.6 kHz | settles as the model | 23 and 27 symbols, equal to the model | RTL of `9889b56` (test=doppler) |
| History read to `sinr_` port | at most 16 cycles | 14 (probe), RTL assertion holds in every run | run E, own check `latency` |
| March C- on 22 macros | at most 3,000 cycles | 2,567 (bench), 2,569 from the AXI start | RTL of `9889b56`; run E, own check `march_cycles` |
| BIST reports a corrupted macro and its address | every macro | 22 of 22, no false flag | `make bist-faults` in the CI rehearsal of `1d63bb1` |
| Mutants caught | 26 of 30, 14 of 20 control | 100% and 90%; survivors 102 and 103 change no output | RTL of `9889b56` (`runs/verification.rst`) |
| Line and branch coverage | 90% each | 99.35% lines, 98.05% branches | RTL of `9889b56` |
| Bench run time | at most twelve runs, under 40 s | ten runs, 36.7 s on a loaded machine, 2,345,868 cycles | `make mutants`, `runs/verification.rst` section 9 |
| Synthesized cells | at most 1.5 x 100,000 | 92,789 | `make synth` of `9889b56` |
| Outline | 1.5:1 at 53% | 53.89% on the earlier die (own check fails); the frozen die not yet routed | run E, own check `outline` |
| Scan chains | 12, lengths within 5% | 12 chains of 704 to 705 flops; shift simulation of 8,658 bits passes | run E, own checks `scan_chains`, `scan_shift` |
| Routed setup, SS, `func` and `mbist` | 0 ps | +11.2 ps (run E: -288.0 ps) | run F, `signoff run --only slack` |
| Routed hold, all modes | 0 ps | +43.9 ps SS, +9.0 ps FF | run F, `signoff run --only slack` and final report |
| Clock insertion | 350 ps (420 ps `axi_clk`) | 385.8 ps at an SRAM clock pin, 404.3 ps `axi_clk` (extracted, SS) | run F, own check `clock_tree` |
| Clock skew | 80 ps | 94.3 ps `clk`, 99.6 ps `axi_clk` | run F, own check `clock_tree` |
| Port skew | 47.1 ps `clk`, 94.1 ps `axi_clk` (sign-off limit) | 14.0 ps `clk`, 6.4 ps `axi_clk` (SS) | run F, `signoff run --only clocks` |
| Clock slew | 60 ps | 61.7 ps at TT on one `axi_clk` pin | run F, `signoff run --only clocks` |
| SLVT share | at most 25% of cells | 0.6% | run F, final report |
| Static IR drop | at most 2.5% | 2.00% VDD, 2.32% VSS | run E, `signoff run` |
| Routing layers | signals M1 to M7, supply M8 and M9 | highest signal layer M7 | run E, own check `route_layers` |
| DRC, LVS | clean | 0 DRC, LVS passes (run E); 11 router markers (M4 spacing, runs E and F) | run E, run F |
| Slew | 320 ps | 784 pins over, worst 11.5 ns (one tie net) | run F, `signoff run --only electrical` |
| Power | reported | 96.0 mW | run E, `signoff run` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact model and its generated cases, the
RTL (frozen again), the self-checking bench with ten runs, the BIST fault simulation, the three
per-mode SDCs, the flow from RTL to GDS with an ECO stage, the hand-off views (`make handoff`,
each read back by its tool, `runs/handoff.rst`), the integration and memory-test notes, and the
project's own checks (`tests/checks/`).

Open:

* No run of the frozen RTL through the flow, and no `make signoff` since run E.
* Clock insertion and skew. The new tree (`runs/clock_tree.rst`) puts the SRAM clock pins at
  register depth and reads 325.4 ps and 42.9 ps of skew on a calibrated global route of run H's
  placement. It has not been routed or extracted.
* The tie-net slew, the clock slew at TT and the 11 M4 markers have fixes in the scripts (constants
  folded in synthesis, `runs/constants.rst`; stray clock sinks moved to a leaf; the stacked-SRAM
  gap). None has been routed yet.
* Hold repair at the global-route stage takes about an hour: 92% of the buffers sit on scan shift
  hops, and the 27 ps margin is the measured error of the estimate (`runs/estimates.rst`,
  `runs/hold_and_clock.rst`).
* The history read nets are closed by repeaters on the global routes. Fencing their loads beside
  the macros made placed timing worse and was removed (`runs/read_placement.rst`).
* The ECO stage's rerouting half is off. Detailed routing after inserted cells reported about two
  million violations, and the cause is not found (`runs/eco.rst`).
* The bench took 47 s on a loaded machine against 40 s.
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
