# ============================================================================
# model.sdc : mission mode as the block's timing model sees it
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# A timing model holds no clock made inside the block, so axi_clk is left
# out and the AXI registers run on clk through the divider gate. Their arcs
# then count from clk, and the chip times the AXI ports on every other edge.
create_clock -name clk -period 941 [get_ports clk]

# ============================================================================
# Mode
# ============================================================================
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_mbist.select_q*/QN]

# ============================================================================
# Ports
# ============================================================================
set axi_clock clk
source [file join [file dirname [info script]] ports.sdc]

# ============================================================================
# Asynchronous resets
# ============================================================================
set resets [get_ports {rst_n axi_rst_n}]
set_input_delay 0 -clock clk $resets
set_max_delay 941 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
