# ============================================================================
# rc_compare.tcl : wire estimates against extraction, net by net
# ============================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set out $::env(OUT_DIR)

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
estimate_parasitics -placement
global_route -critical_nets_percentage 5 -resistance_aware -congestion_iterations 100 -verbose
write_guides $out/route.guide
puts "rc_compare: routed [clock format [clock seconds]]"

set block [ord::get_db_block]

# Connections, for the net-for-net check against the SPEF
set handle [open $out/odb_conn.tsv w]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} { continue }
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
    set box_x {}; set box_y {}
    foreach iterm [$net getITerms] {
        set b [$iterm getBBox]
        lappend box_x [$b xCenter]; lappend box_y [$b yCenter]
    }
    foreach bterm [$net getBTerms] {
        set b [$bterm getBBox]
        lappend box_x [$b xCenter]; lappend box_y [$b yCenter]
    }
    set hpwl 0
    if {[llength $box_x]} {
        set hpwl [expr {([tcl::mathfunc::max {*}$box_x] - [tcl::mathfunc::min {*}$box_x] + [tcl::mathfunc::max {*}$box_y] - [tcl::mathfunc::min {*}$box_y]) / 1000.0}]
    }
    puts $handle "[$net getName]\t$type\t$hpwl\t[join [lsort $terms] { }]"
}
close $handle

puts "rc_compare: connections [clock format [clock seconds]]"

# Sample: clock nets, history SRAM read nets, longest and random signal nets
set clock_nets {}
foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set clock_nets [get_full_name $net] 1 }
}
foreach net [get_nets -quiet clknet_*] { dict set clock_nets [get_full_name $net] 1 }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set clock_nets [[[$inst findITerm clk] getNet] getName] 1
    }
}
set sram_nets {}
foreach pin [get_pins -quiet u_pilot_history.u_hist_*.u_ram/rd_out*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set sram_nets [get_full_name $net] 1 }
}
set lengths {}
set handle [open $out/odb_conn.tsv r]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name type hpwl
    if {$type ne "SIGNAL" || [dict exists $clock_nets $name] || [dict exists $sram_nets $name]} { continue }
    lappend lengths [list $name $hpwl]
}
close $handle
set lengths [lsort -real -decreasing -index 1 $lengths]
set long_nets [lmap item [lrange $lengths 0 299] {lindex $item 0}]
expr {srand(7)}
set random_nets {}
set pool [lrange $lengths 300 end]
for {set i 0} {$i < 300} {incr i} {
    lappend random_nets [lindex [lindex $pool [expr {int(rand() * [llength $pool])}]] 0]
}
set handle [open $out/sample.tsv w]
foreach {class names} [list clock [dict keys $clock_nets] sram [dict keys $sram_nets] long $long_nets random $random_nets] {
    foreach name $names { puts $handle "$class\t$name" }
}
close $handle
set sample [concat [dict keys $clock_nets] [dict keys $sram_nets] $long_nets $random_nets]
set endpoints [concat [all_registers -data_pins] [get_pins -quiet -of_objects [get_cells -quiet -filter "is_macro==1" *] -filter "direction==input"]]
puts "rc_compare: sample [llength $sample] nets, [llength $endpoints] endpoints"
report_wire_length -net [get_nets $sample] -global_route -verbose -file $out/grt_layers.csv

proc dump {tag} {
    global out sample endpoints
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set handle [open $out/${tag}_nets.tsv w]
    foreach net [get_nets *] {
        puts $handle [format "%s\t%.4f\t%.4f\t%.3f" [get_full_name $net] \
            [expr {[sta::Net_wire_capacitance $net $slow max] * 1e15}] \
            [expr {[sta::Net_wire_capacitance $net $fast min] * 1e15}] \
            [rsz::sum_parasitic_network_resist $net]]
    }
    close $handle
    set handle [open $out/${tag}_pins.tsv w]
    foreach name $sample {
        foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
            puts $handle [join [list $name [get_full_name $pin] [get_property $pin direction] \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] \
                [get_property $pin slew_max] [get_property $pin slew_min]] \t]
        }
    }
    close $handle
    set handle [open $out/${tag}_slack.tsv w]
    foreach pin $endpoints {
        puts $handle [join [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]] \t]
    }
    close $handle
    foreach scene {slow fast} {
        puts "rc_compare: $tag $scene setup [sta::worst_slack -scene $scene -max] hold [sta::worst_slack -scene $scene -min]"
    }
    puts "rc_compare: dumped $tag [clock format [clock seconds]]"
}

# Stock layer values on the global routes, then the placement estimate
estimate_parasitics -global_routing -spef_file $out/grt0.spef
dump grt0
estimate_parasitics -placement
dump place0

# Extraction of the routed design, at both corners as the final report reads it
foreach scene {slow fast} {
    read_spef -corner $scene $::env(SPEF)
}
report_parasitic_annotation
dump ext

# Candidate layer values, each estimated again on the same routes
set candidates [dict create \
    cal1 {
        set_layer_rc -layer M2 -resistance 3.8494e-02 -capacitance 1.6317e-01
        set_layer_rc -layer M3 -resistance 3.0246e-02 -capacitance 1.3612e-01
        set_layer_rc -layer M4 -resistance 1.6909e-02 -capacitance 1.6749e-01
        set_layer_rc -layer M5 -resistance 1.6070e-02 -capacitance 1.5172e-01
        set_layer_rc -layer M6 -resistance 9.8767e-03 -capacitance 1.5574e-01
        set_layer_rc -layer M7 -resistance 1.0434e-02 -capacitance 1.3000e-01
    } \
    cal2 {
        set_layer_rc -layer M2 -resistance 2.6313e-02 -capacitance 7.5695e-02
        set_layer_rc -layer M3 -resistance 2.8743e-02 -capacitance 1.4611e-01
        set_layer_rc -layer M4 -resistance 2.0467e-02 -capacitance 1.4530e-01
        set_layer_rc -layer M5 -resistance 1.7253e-02 -capacitance 1.8553e-01
        set_layer_rc -layer M6 -resistance 1.3334e-02 -capacitance 1.6784e-01
        set_layer_rc -layer M7 -resistance 1.3509e-02 -capacitance 1.5900e-01
    } \
    cal3 {
        source $platform/setRC.tcl
        set_layer_rc -layer M2 -resistance 2.6313e-02 -capacitance 7.5695e-02
    }]
dict for {tag commands} $candidates {
    eval $commands
    estimate_parasitics -global_routing -spef_file $out/$tag.spef
    dump $tag
}
