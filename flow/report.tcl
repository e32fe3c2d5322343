# ============================================================================
# report.tcl : placed timing at SS and FF
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

set handle [open $::env(REPORT) w]

# ============================================================================
# Summary
# ============================================================================
set period 941.0
set wns [sta::worst_slack -corner slow -max]
puts $handle [format "wns_ss_ps       %8.1f" [expr {min(0.0, $wns)}]]
puts $handle [format "worst_slack_ps  %8.1f" $wns]
puts $handle [format "tns_ss_ps       %8.1f" [sta::total_negative_slack -corner slow -max]]
puts $handle [format "hold_ss_ps      %8.1f" [sta::worst_slack -corner slow -min]]
puts $handle [format "hold_ff_ps      %8.1f" [sta::worst_slack -corner fast -min]]
puts $handle [format "wns_pct_period  %8.2f" [expr {100.0 * min(0.0, $wns) / $period}]]
close $handle

# ============================================================================
# Paths
# ============================================================================
set details $::env(REPORT).paths
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end > $details
foreach group {clk axi_clk} {
    report_checks -corner slow -path_delay max -path_group $group -group_path_count 3 \
        -fields {slew cap fanout} -digits 1 >> $details
}
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $details
report_design_area >> $details
tee -file $details -append -quiet {report_cell_usage}
