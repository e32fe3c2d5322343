# ============================================================================
# handoff_compare.tcl : port slacks of the flat block or of its model
# ============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [string toupper $::env(CORNER)]
set side [expr {$tag eq "FF" ? "min" : "max"}]
set ports {fft_valid fft_data[0] fft_slot[0] fft_ready sinr_valid sinr_db[0] rlm_valid}

# ============================================================================
# Design
# ============================================================================
# The flat block is the routed database with its extraction. The model is
# one instance of the Liberty cell in a netlist with the block's ports.
if {$::env(ROLE) eq "flat"} {
    foreach vt {LVT RVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
        read_liberty $lib_dir/$macro.lib
    }
    read_db $::env(INPUT)
    read_spef $::env(SPEF)
} else {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz
    read_liberty $::env(LIBERTY)
    set handle [open $::env(NETLIST)]
    set text [read $handle]
    close $handle
    regexp {module ancud_ce \((.*?)\);(.*?)\n\s*wire} $text -> names declarations
    set wrapper "module ancud_ce_top ($names);\n$declarations\n  ancud_ce u_block ("
    set connections {}
    foreach name [split [string map {" " "" "\n" ""} $names] ,] {
        lappend connections ".$name\($name\)"
    }
    append wrapper "[join $connections {, }]);\nendmodule\n"
    set netlist [file rootname $::env(OUTPUT)].v
    set handle [open $netlist w]
    puts $handle $wrapper
    close $handle
    read_verilog $netlist
    link_design ancud_ce_top
}

# ============================================================================
# Constraints
# ============================================================================
# Plain budgets from the clock source, the same for both. The model already
# holds the mode and the derates.
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay  -max 376 -clock clk [get_ports {fft_valid fft_data[0] fft_slot[0]}]
set_input_delay  -min 0   -clock clk [get_ports {fft_valid fft_data[0] fft_slot[0]}]
set_output_delay -max 376 -clock clk [get_ports fft_ready]
set_output_delay -max 423 -clock clk [get_ports {sinr_valid sinr_db[0] rlm_valid}]
set_output_delay -min 0   -clock clk [get_ports {fft_ready sinr_valid sinr_db[0] rlm_valid}]
if {$::env(ROLE) eq "flat"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_pins u_mbist.select_q*/QN]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late  -cell_delay 1.05
    set_timing_derate -early -net_delay  0.95
    set_timing_derate -late  -net_delay  1.05
    set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late  -cell_delay 1.10 $sram_cells
}

# ============================================================================
# Slacks
# ============================================================================
set handle [open $::env(OUTPUT) w]
foreach name $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set path [find_timing_paths $through $port -path_delay $side]
    set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
    puts $handle [format "%-12s %-6s %-3s %s" $name $direction $side $slack]
}
close $handle
