# ============================================================================
# clock_arrivals.tcl : clock pin arrivals at SS on chosen parasitics
# ============================================================================
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set_thread_count $::env(THREADS)
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_RC)]} {
    set_wire_rc -clock -resistance [lindex $::env(CLOCK_RC) 0] -capacitance [lindex $::env(CLOCK_RC) 1]
} else {
    set_wire_rc -clock -layer M5
}
set mode $::env(PARASITICS)
if {$mode eq "placement"} {
    estimate_parasitics -placement
    if {[info exists ::env(EST_SPEF)]} { estimate_parasitics -placement -spef_file $::env(EST_SPEF) }
} elseif {$mode eq "global_route"} {
    set_routing_layers -signal M2-M7 -clock M6-M7
    set_global_routing_layer_adjustment M2 0.40
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M7 0.20
    global_route -critical_nets_percentage 5 -resistance_aware -congestion_iterations 100
    estimate_parasitics -global_routing
    if {[info exists ::env(GRT_SPEF)]} {
        estimate_parasitics -global_routing -spef_file $::env(GRT_SPEF)
    }
    if {[info exists ::env(GRT_ODB)]} { write_db $::env(GRT_ODB) }
} else {
    read_spef $mode
}
set_propagated_clock [all_clocks]

set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sinks [get_pins [$inst getName]/clk] }
}
set out [open $::env(OUT) w]
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { continue }
    set clock [get_name [lindex $clocks 0]]
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set edge [expr {[regexp {^S?DFF?L} $ref] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set class [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s\t%s" [get_full_name $pin] $clock $class $arrival \
        [expr {$x/1000.0}] [expr {$y/1000.0}] [get_full_name $net] [get_full_name $driver]]
}
close $out
if {[info exists ::env(PATHS)]} {
    foreach pin $::env(PATHS) {
        puts "==== $pin"
        report_checks -from [get_pins $pin] -path_delay max -format full_clock_expanded \
            -fields {cap slew fanout input_pins} -digits 1
    }
}
