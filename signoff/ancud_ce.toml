# ============================================================================
# ancud_ce.toml : sign-off configuration of the ancud_ce level
# ============================================================================

include = ["signoff/ancud_ce.limits.toml", "signoff/ancud_ce.bumps.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ============================================================================
# Power
# ============================================================================
# The bumps feed the M9 straps under their pads (signoff/ancud_ce.bumps.toml).
# The macros' Liberty already charges each SRAM its clock and leakage power,
# 2.99 mW at 1.0625 GHz. Only the 256x128 gets the 0.02 mW that brings it to
# the specified 3.0 mW. The others stay above their 1.8 and 1.2 mW.
[power]
macro_mw.fakeram_256x128 = 0.02

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/scan.sdc"]

# ============================================================================
# Ports without a budget of their own
# ============================================================================
# fft_ready leaves toward the FFT on the same modem tree, so it takes the FFT
# port's budget. Every other port (test, BIST, divider phase, clock and, in
# scan mode, all ports) is held to the tighter of the two functional budgets
# and to the same driver and load as the block's neighbours.
[[timing.port]]
name      = "fft_ready"
output_ns = [0.0, 0.376]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.423]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched by placement after synthesis"

# ============================================================================
# Resets
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous resets from outside, each through a two-flop synchronizer on its own clock and a third stage copied for each group of loads"

# ============================================================================
# Structure
# ============================================================================
# The interface specification, AXI4-Lite slave: a response is OKAY (00) or
# SLVERR (10), so bit 0 of either response is always 0; address bits 1:0 are
# ignored, since every access addresses a whole 32-bit word.
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are only OKAY (00) or SLVERR (10), so their bit 0 is always 0"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "address bits 1:0 are ignored; every access addresses a whole 32-bit word"

# ============================================================================
# Outline
# ============================================================================
# Fixed at RTL freeze from the routed area of the first full pass (40,271 um2
# of cells, taps and macros) at 53% of the core and 1.5:1.
[[goal]]
figure = "die_width_um"
min    = 344.24
max    = 344.26

[[goal]]
figure = "die_height_um"
min    = 229.49
max    = 229.51

# ============================================================================
# Release 1.1
# ============================================================================
# Power on the workload at TT with the clock, function and limits of release
# 1.0, whose run J read 97.4 mW. The macro power stays as it is.
[[goal]]
figure = "power_mw"
max    = 90.0
