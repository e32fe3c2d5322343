# Ancud-CE

Ancud-CE is the high-speed-train channel estimator and radio link monitor of one component
carrier of an LTE/NR handset modem. For four receive antennas it takes the TRS symbols of a
100 MHz, 30 kHz carrier from the FFT, keeps four TRS symbols of least-squares pilot estimates in
16 SRAM macros, tracks the Doppler shift and spread with a second-order loop over 64 bins,
interpolates the channel to all 45,864 REs of a slot, and sends a per-RE SINR and in-sync and
out-of-sync indications to link adaptation. It is one flat ASAP7 level, `ancud_ce`, with 22 SRAM
macros, a 941 ps core clock, a March C- memory BIST and 12 scan chains.

![Placed layout](runs/place.png)

The figures below come from commit `5b8393e` (the bench, mutant and CI runs on a clean checkout,
and the placement run) unless a row names another record. The design is **not signed off**: the
flow stops at placement, and placed timing misses its target by 1.46 ns.

## Targets and results

The table compares each target of the specification with the run that measured it. Rows marked
"not run" belong to the first full pass (routing, clock tree, GDS and sign-off in all modes).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slot throughput (`bench_slot_cycles`) | at most 91,728 cycles | 91,727 | `make bench` (test=workload) |
| History read to `sinr_` port | at most 16 cycles | 15 (RTL assertion holds in every run) | `make bench` |
| March C- on 22 macros | at most 3,000 cycles | 2,568 (AXI start), 2,566 (pin start) | `make bench` (test=bist) |
| BIST reports a corrupted macro and its address | every macro | 22 of 22, no false flag | `make bist-faults` |
| Mutants caught | 85% of 30, 70% of 20 control | bars passed; survivors 26, 100, 103 (`runs/verification.rst`) | `make mutants` |
| Line and branch coverage | 90% each | 99.1% lines, 98.3% branches (before the DR-23 fix) | `signoff run --only coverage` (`runs/verification.rst`) |
| Cells at `LANES` = 2 | plan 50,000; size check at most 1.5 x 100,000 | 104,889 | `runs/lanes.rst` |
| Outline | 1.5:1 at 53% | 341.8 x 227.9 um, 1.500:1, 51.1% at global placement, 53% after repair | `make ci-flow` |
| Scan chains | 12, lengths within 5% | 12 chains of 537 to 538 flops | `make ci-flow` |
| Placed setup slack, SS, `func` | no worse than -47 ps | -1,505.7 ps (TNS -1,350 ns), hold +13.0 ps SS, +2.1 ps FF; -1,103.8 ps with LVT-only mapping (flow of `5e775f5`) | `make place report` (`runs/placement.rst`) |
| Setup and hold in all modes, SS and FF | 0 ps after routing | not run | first full pass |
| Clock insertion, skew | 350 ps (420 ps `axi_clk`), 80 ps | not run | first full pass |
| SLVT share | at most 25% of cells | not run | first full pass |
| Static IR drop | 2.5% per rail | not run | first full pass |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact model and its generated cases,
the full-size RTL, the self-checking bench with twelve runs, the BIST fault simulation, the three
per-mode SDCs, and the flow through placement with the CI checks.

Open (the timing miss stands in `signoff/pending` with its figure, the rest in the records named):

* Placed timing at SS misses the -47 ps target (-1,505.7 ps). Multipliers and squarers sit in
  single pipeline stages, synthesis leaves carry chains and buffer ladders, and the AXI outputs
  are gated by a `clk`-domain reset flop (DR-24). `runs/placement.rst` gives the paths and the
  order of the fixes.
* Three review findings stay open in `doc/design_review.rst`: TRS bursts separated by a gap
  (DR-14), the Doppler range of one slot's lag (DR-15) and the pilot sequence origin (DR-16).
* Three mutants survive: an out-of-range part-select offset in the ICI canceller that Verilator
  masks to the vector's width, a valid flag of lane 1's time interpolator that reaches no output,
  and the table handshake's `armed_q` stuck at 1, which a hand-made copy of the mutant fails but
  the sign-off command's build of it passes, for a reason not yet found. See
  `runs/verification.rst`.
* Coverage (99.1% of lines, 98.3% of branches) was measured once and is not yet part of CI.
* The cell count is about twice the plan's 50,000. The time interpolators recompute each pilot's
  estimate on every RE, which is the first saving to take.

## Use

The project needs these tools, all installed on the build machine: `signoff` (the sign-off
command, which is the project's sign-off and is never modified by it), Yosys with `read_slang`,
OpenROAD, Verilator, Python 3 with NumPy, and ImageMagick's `convert` for the committed picture. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`).

The test command is

    make ci

It checks that the generated cases match the model, runs the model's unit checks, runs
`signoff run --only lock,design,bench,mutants`, the BIST fault simulation, the flow through global
placement with its constraint, macro, supply, floorplan and scan checks, and `signoff run --early`
on the placed database.

| Target | Result |
|---|---|
| `make cases`, `make cases-check` | regenerate `tests/cases/` from the model, or check that it is current |
| `make bench`, `make mutants` | sign-off function checks on the RTL |
| `make bist-faults` | March C- with one corrupted macro model per run, 22 runs |
| `make synth floorplan pdn scan global-place stitch place` | flow stages into `build/flow/`, each from the last |
| `make report picture` | placed timing report and layout picture |
| `make ci-flow`, `make early` | CI flow into `build/flow-ci/` and early sign-off on it |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level bench and the behavioural macro models |
| `model/` | bit-exact Python model, case generator and unit checks |
| `tests/` | generated cases, BIST fault simulation, check targets |
| `constraints/` | SDC for the `func`, `mbist` and `scan` modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement and check scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, memory-test note, design review |
| `runs/` | table of runs, run records and the layout picture |
