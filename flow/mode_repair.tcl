# ============================================================================
# mode_repair.tcl : repair of the paths a test mode adds
# ============================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
open_clock_gates
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# ============================================================================
# Electrical repair
# ============================================================================
# Mission mode holds the collar select and scan_en constant, so placement
# left their nets (600 and 6,451 loads) unbuffered. They are buffered here,
# in the mode that switches them.
repair_design
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes $::env(SETUP_PASSES)
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(OUTPUT)
