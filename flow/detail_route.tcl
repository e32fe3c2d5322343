# ============================================================================
# detail_route.tcl : detailed routing and antenna check
# ============================================================================

read_db $::env(INPUT)
set_thread_count $::env(THREADS)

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
