# ============================================================================
# slack.tcl : worst setup and hold at both corners, placement estimate
# ============================================================================
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -format end -digits 2 -group_path_count 1
    report_checks -path_delay min -corner $corner -format end -digits 2 -group_path_count 1
}
report_tns
