# ============================================================================
# final_report.tcl : extracted timing, clocks, area and cell counts
# ============================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}

set mode $::env(MODE)
set report $::env(REPORT)
set handle [open $report w]

# ============================================================================
# Summary
# ============================================================================
foreach {corner tag} {slow ss fast ff} {
    puts $handle [format "%-6s setup_wns_%s_ps  %10.1f" $mode $tag [expr {min(0.0, [sta::worst_slack -corner $corner -max])}]]
    puts $handle [format "%-6s setup_tns_%s_ps  %10.1f" $mode $tag [sta::total_negative_slack -corner $corner -max]]
    puts $handle [format "%-6s hold_wns_%s_ps   %10.1f" $mode $tag [expr {min(0.0, [sta::worst_slack -corner $corner -min])}]]
    puts $handle [format "%-6s hold_slack_%s_ps %10.1f" $mode $tag [sta::worst_slack -corner $corner -min]]
}

# ============================================================================
# Cells by threshold voltage
# ============================================================================
# Fillers and taps are left out of the count.
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr counts $flavour
    incr total
}
foreach flavour {L R SL} {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    puts $handle [format "%-6s cells_%-3s        %10d %6.1f%%" $mode $flavour $count [expr {100.0 * $count / $total}]]
}
puts $handle [format "%-6s cells            %10d" $mode $total]
close $handle
tee -file $report -append -quiet {report_design_area}

# ============================================================================
# Details
# ============================================================================
set details $report.paths
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -format end > $details.$corner.setup
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -format end > $details.$corner.hold
}
tee -file $details -quiet {report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1}
tee -file $details -append -quiet {report_checks -corner fast -path_delay min -fields {slew cap fanout} -digits 1}
foreach corner {slow fast} {
    tee -file $details -append -quiet [list report_clock_latency -scenes $corner]
}
tee -file $details -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $details -append -quiet {report_design_area}
tee -file $details -append -quiet {report_cell_usage}
