# ============================================================================
# scan.sdc : scan shift and capture constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# test_mode opens the divider gate, so the AXI registers run on clk and no
# axi_clk is created.
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Clock gates open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

# scan_en and the collar select stay free, so shift and capture are both timed.

# ============================================================================
# Ports
# ============================================================================
set axi_clock clk
source [file join [file dirname [info script]] ports.sdc]

# ============================================================================
# Resets
# ============================================================================
# With the synchronizers bypassed, the tester drives rst_n and axi_rst_n as
# synchronous inputs into every register's reset logic.
set_input_delay {*}$core_outside -max 376 [get_ports {rst_n axi_rst_n}]
set_input_delay {*}$core_outside -min 0   [get_ports {rst_n axi_rst_n}]
