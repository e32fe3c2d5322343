# ============================================================================
# detail_route.tcl : detailed routing and antenna check
# ============================================================================

source [file dirname [info script]]/setup.tcl

# ============================================================================
# Setup on the global routes
# ============================================================================
# The hold repairs of the global-route stage and of the test-mode sessions
# cost setup on the split clock gates' enables, which the ECO's swaps cannot
# win back after routing. Setup is repaired once more in func here, on the
# global routes, with every violating endpoint in the repair.
# The layers, adjustments and options are those of the global-route stage.
# The design is routed globally again in this session first: an incremental
# route that starts from the guides read with the database miscounted an
# edge's usage in run O (GRT-0228, usage 65534 against a limit of 3300) and
# stopped the stage.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
estimate_parasitics -placement
global_route \
    -critical_nets_percentage 5 \
    -resistance_aware \
    -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 200
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Detailed routing
# ============================================================================

# Pin access may use M1, so signals span M1 to M7.
set_routing_layers -signal M1-M7
detailed_route \
    -output_drc $::env(REPORT_DIR)/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

check_antennas -report_file $::env(REPORT_DIR)/antenna_route.rpt

if {![design_is_routed]} {
    error "detail_route: some nets are not routed"
}
report_design_area

write_db $::env(OUTPUT)
