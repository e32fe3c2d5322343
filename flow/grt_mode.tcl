# ============================================================================
# grt_mode.tcl : repair on the global routes of the paths a test mode adds
# ============================================================================
# The global-route stage repairs mission mode. Mission mode holds scan_en
# and the collar select constant, so the paths that only the test modes
# switch (BIST data into the SRAMs, the scan enable tree, the reset ports in
# capture) kept the placement estimate's repair alone, and run H's routed
# design missed them in mbist (setup -72.8 ps, hold -14.0 ps) and in scan
# (hold -71.9 ps, removal -18.1 ps). This session routes the design again
# with the same settings and repairs it in the mode its SDC names.

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
open_clock_gates

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TRUNK_LAYERS)
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

estimate_parasitics -placement
global_route \
    -critical_nets_percentage 5 \
    -resistance_aware \
    -congestion_iterations 100
estimate_parasitics -global_routing

puts "grt_mode: $::env(MODE) before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

global_route -start_incremental
repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes $::env(SETUP_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN)

# The hold buffers cost setup on high-fanout nets such as the split gates'
# enables and the BIST select, so setup is repaired again with every
# violating endpoint in the repair.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 200
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

puts "grt_mode: $::env(MODE) after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay min_max -group_path_count 3 -digits 1 \
    > $::env(REPORT_DIR)/grt_paths_$::env(MODE).rpt

write_db $::env(OUTPUT)
