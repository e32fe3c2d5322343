# ============================================================================
# cts_repair.tcl : repair after the clock tree
# ============================================================================

# The tree step edits the netlist in OpenDB, and repair_design in that same
# session stopped on a pin that the timer still held (ORD-2018), so the
# repair reads the tree's database afresh.
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# ============================================================================
# Electrical repair
# ============================================================================
# The gates of one enable sit on every leaf their registers share, so each
# enable net reaches dozens of gates across its unit, or across the die for
# the BIST gates (-295 ps at a march gate's enable unbuffered in run M).
# The gates' test enable comes from test_mode, which every mode holds by
# case analysis, so that net is repaired with the case lifted.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================
# Setup repair is bounded by passes, so that a netlist far off the period
# cannot run for hours. Hold is repaired at both corners even where setup
# fails, because a hold miss is a functional fault at any clock rate.
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes $::env(SETUP_PASSES)
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Summary
# ============================================================================
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(OUTPUT)
