# Ancud-CE

Ancud-CE is the high-speed-train channel estimator and radio link monitor of one component
carrier of an LTE/NR handset modem. For four receive antennas it takes the TRS symbols of a
100 MHz, 30 kHz carrier from the FFT, keeps four TRS symbols of least-squares pilot estimates in
16 SRAM macros, tracks the Doppler shift and spread with a second-order loop over 64 bins,
interpolates the channel to all 45,864 REs of a slot, and sends a per-RE SINR and in-sync and
out-of-sync indications to link adaptation. It is one flat ASAP7 level, `ancud_ce`, with 22 SRAM
macros, a 941 ps core clock, a March C- memory BIST and 12 scan chains.

![Placed layout](runs/place.png)

The design is **not signed off**. The RTL of commit `f3ed13b` meets the placed timing target
(+5.1 ps at SS in `func`, `runs/timing_closure.rst`), and the bench, coverage and mutant figures
below come from that RTL and the bench of commit `0b99d24` (`make ci` on a clean checkout of
commit `1cd997f`, 18.5 minutes). The flow now reaches GDS, but the
routed results so far belong to the previous RTL (commit `4e832a1`), whose timing was 1.1 ns short.
`make signoff` has not yet run end to end from a clean checkout, and no sign-off verdict exists for
any mode.

## Targets and results

The table compares each target of the specification with the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slot throughput (`bench_slot_cycles`) | at most 91,728 cycles | 91,727 | `make bench` (test=workload) |
| History read to `sinr_` port | at most 16 cycles | 14 (probe), RTL assertion holds in every run | `make own-latency` |
| March C- on 22 macros | at most 3,000 cycles | 2,567 | `make bench` (test=bist) |
| BIST reports a corrupted macro and its address | every macro | 22 of 22, no false flag, 2,569 cycles from the AXI start | `make bist-faults` |
| Mutants caught | 26 of 30, 14 of 20 control | 100% and 90%; survivors 101 and 102 change no output | `make mutants` (`runs/verification.rst`) |
| Line and branch coverage | 90% each | 99.4% lines, 98.6% branches | `signoff run --only coverage` |
| Synthesized cells | at most 1.5 x 100,000 | 91,950 | run D, `runs/timing_closure.rst` |
| Outline | 1.5:1 at 53% | 340.2 x 226.8 um, 1.500:1, 52% after placement | run D |
| Scan chains | 12, lengths within 5% | 12 chains of 704 to 705 flops, 8,454 scan flops | `make ci-flow` (CI rehearsal of `1cd997f`) |
| Placed setup slack, SS, `func` | no worse than -47 ps | +5.1 ps, hold +14.8 ps SS and +2.7 ps FF | run D, `runs/timing_closure.rst` |
| Routed setup and hold, all modes | 0 ps | RTL of `4e832a1` only: setup -1,073.9 ps SS, hold -14.9 ps FF in `func` | `runs/first_pass.rst` |
| SLVT share | at most 25% of cells | 8.6% (routed, RTL of `4e832a1`) | `runs/first_pass.rst` |
| Clock insertion, skew | 350 ps (420 ps `axi_clk`), 80 ps | not measured on a routed tree of the current RTL | `make own-clock-tree` |
| Static IR drop, DRC, LVS, antennas | per the limits | not run | `make signoff` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact model and its generated cases, the
full-size RTL re-pipelined for 941 ps, the self-checking bench with twelve runs, the BIST fault
simulation, the three per-mode SDCs, the flow from RTL to GDS, and the project's own checks of the
targets that the sign-off command does not measure (`tests/checks/`).

Open:

* The first full pass on the current RTL. Its clock tree and global route are built (no
  overflow), and detailed routing, extraction, GDS and the sign-off run follow. `make signoff`
  on a clean checkout takes several hours and has not run end to end.
* RTL freeze is not declared. It waits for the routed reports of the current RTL, and the die size
  that its measured cell area gives at 53% becomes a locked goal then.
* Review findings DR-14 (TRS bursts separated by a gap), DR-15 (Doppler range of one slot's lag),
  DR-16 (pilot sequence origin) and DR-26 (a table request while `axi_clk` is stopped and
  `rst_n` pulses) stay open in `doc/design_review.rst`.
* The cell count (91,950) is nearly twice the plan's 50,000. The prefix carry units added about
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
| `make signoff` | every result to GDS, `signoff run` in all three modes, the own checks and the BIST fault runs |
| `make cases`, `make cases-check` | regenerate `tests/cases/` from the model, or check that it is current |
| `make bench`, `make mutants` | sign-off function checks on the RTL |
| `make bist-faults` | March C- with one corrupted macro model per run, 22 runs |
| `make synth floorplan pdn scan global-place stitch place` | flow stages into `build/flow/`, each from the last |
| `make cts grt drt final gds final-report` | clock tree, routing, final database, GDS and per-mode reports |
| `make own-checks`, `make own-faults` | the project's own checks, and their runs on broken netlists |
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
