# Ancud-CE sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.5               # static drop on each rail

[routing]
top_layer = "M7"                # signal and clock nets on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power only

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ports
# fft_ready returns to the FFT's registers, with the FFT port's share of the cycle
[[timing.port]]
name = "fft_ready"
modes = ["func", "mbist"]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "fft_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "sinr_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.423]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rlm_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.423]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 1.035]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput: core cycles from the first to the last sinr_ output of one slot
[[goal]]
figure = "bench_slot_cycles"
max = 91728

# March C- on all 22 macros in parallel
[[goal]]
figure = "bench_bist_cycles"
max = 3000

# Outline at RTL freeze: 1.5:1 at 53% utilization gives a die of 344.25 x 229.50 um
[[goal]]
figure = "die_area_um2"
max = 79010
