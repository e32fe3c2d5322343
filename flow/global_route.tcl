# ============================================================================
# global_route.tcl : global routing and congestion map
# ============================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ============================================================================
# Layers
# ============================================================================
# Signals and clock leaves on M2 to M7. The router keeps clock nets that
# drive no register (the trunk and its branches) on the clock range, M6 and
# M7. M8 and M9 carry the supply mesh only.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TRUNK_LAYERS)

# The lower layers lose most to pin access and the rails, so they are held
# back more than the upper ones.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# ============================================================================
# Routing
# ============================================================================
# Timing-critical nets get precedence in the congestion passes and the
# lower-resistance layers, from the placement estimate of their slack.
estimate_parasitics -placement
global_route \
    -critical_nets_percentage 5 \
    -resistance_aware \
    -congestion_iterations 100 \
    -congestion_report_file $::env(REPORT_DIR)/congestion.rpt \
    -verbose

# Congestion map over the cells, with wires and vias hidden
set options [list -display_option {{Heat Maps/Routing Congestion} true}]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}
save_image -resolution 0.25 {*}$options $::env(REPORT_DIR)/congestion.png

# Antenna rules are checked on the global routes, though the ASAP7
# technology LEF carries none.
check_antennas -report_file $::env(REPORT_DIR)/antenna_grt.rpt

# ============================================================================
# Divided clock
# ============================================================================
# The delay buffers after the divider gate were counted on the placement
# estimate, which takes every clock wire at the M5 resistance. On M6 and M7
# the core trunk is faster, so buffers next to the gate come out again while
# the AXI registers' mean arrival stays more than 15 ps behind the core's.
set block [ord::get_db_block]
estimate_parasitics -global_routing
set step [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] axi_clk_delay_*_buffer]]
while {$step > 0 && [mean_clock_arrival axi_clk slow] > [mean_clock_arrival clk slow] + 15} {
    global_route -start_incremental
    remove_buffers axi_clk_delay_${step}_buffer
    global_route -end_incremental
    estimate_parasitics -global_routing
    incr step -1
}
puts [format "global_route: %d delay buffers after the gate, axi_clk mean %.1f ps against %.1f ps" \
    $step [mean_clock_arrival axi_clk slow] [mean_clock_arrival clk slow]]

# ============================================================================
# Repair on the global routes
# ============================================================================
# Extracted parasitics gave slews, caps and hold worse than these estimates,
# so every repair keeps the margin measured in flow.mk. A few
# SRAM read nets reach loads up to 160 um apart through the congested
# channel and route as long M2 and M3 staircases, 0.7 ns slower than the
# placement estimate. Setup repair alone left them, as they need repeaters
# that the wire-length bound inserts.
global_route -start_incremental
repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN)
report_worst_slack -max
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes $::env(SETUP_PASSES)
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
# Hold repair adds thousands of delay cells after the electrical repair, and
# run H's routed design had 49 pins over the slew limit, so slew and load are
# repaired again behind them.
repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 1 \
    > $::env(REPORT_DIR)/grt_paths.rpt

write_guides $::env(REPORT_DIR)/route.guide
write_db $::env(OUTPUT)
