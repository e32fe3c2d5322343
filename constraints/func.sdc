# ============================================================================
# func.sdc : mission mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk -period 941 [get_ports clk]

# The divider gate passes every other clk pulse, so axi_clk rises on clk
# edges 1 and 5 and falls on edge 2 (high for half a clk period).
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_reset.u_div_gate*/GCLK]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Clock gates and reset synchronizers in mission operation
set_case_analysis 0 [get_ports test_mode]

# Scan shift disabled
set_case_analysis 0 [get_ports scan_en]

# Collars on the functional path. The select register has only an inverted
# output (QN), so select_q = 0 is a 1 on that pin.
set_case_analysis 1 [get_pins u_mbist.select_q*/QN]

# ============================================================================
# Ports
# ============================================================================
set axi_clock axi_clk
source [file join [file dirname [info script]] ports.sdc]

# ============================================================================
# Asynchronous resets
# ============================================================================
# rst_n and axi_rst_n reach only the clear pins of their two-flop
# synchronizers here. The zero input delay only names a clock for the check.
# The bound keeps the wire within a clk period, and hold is left out because
# the synchronizer resolves the release.
set resets [get_ports {rst_n axi_rst_n}]
set_input_delay 0 -clock clk $resets
set_max_delay 941 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
