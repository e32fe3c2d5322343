# ============================================================================
# eco_hold_swaps.tcl : hold by threshold swaps after the last incremental route
# ============================================================================
# The incremental route of the last ECO round removes and routes again the
# wires of every net with a pin within 3 um of a new buffer, clock nets
# among them, so hold moves by a few ps at endpoints that no plan saw. A
# buffer there would need another route, and another move; a threshold swap
# keeps every wire. This session times one mode as flow/eco_final.tcl does
# (parasitics before the SDC, every clock gate open in scan) and, for each
# endpoint below the hold target at either corner, moves the cells of its
# worst path, from the endpoint back, to the next slower threshold of the
# same outline and pins until the endpoint reaches the target. A swap stays
# only where the setup slack at SS through the cell stays at or above the
# floor, the setup target or the mode's worst slack if that is lower. Clock
# cells are never swapped. The swaps are listed for flow/eco_apply.tcl.

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set mode  $::env(MODE)

# Hold slack aimed for at both corners, in ps, as in flow/eco.tcl
set hold_target 2.0
set setup_target $::env(ECO_SETUP_TARGET)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(REPORT_DIR)/eco_hold_swaps_$mode.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_DIR)/eco_hold_swaps_$mode.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

if {[file tail $::env(SDC)] eq "scan.sdc"} {
    set gates [get_cells -filter "ref_name =~ ICG*" *]
    set pins  [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    if {[llength $pins] != [llength $gates] || [llength $gates] == 0} {
        error "eco_hold_swaps: [llength $gates] clock gates but [llength $pins] SE pins"
    }
    suppress_message STA 1521
    set_case_analysis 0 $pins
    foreach pin $pins {
        if {[sta::pin_sim_logic_value $pin] ne "0"} {
            error "eco_hold_swaps: [get_full_name $pin] not held at 0"
        }
    }
    puts "eco_hold_swaps: $mode  [llength $pins] clock gates held open by SE at 0"
}

proc figures {tag} {
    puts [format "eco_hold_swaps: %-5s %-7s setup_ss %7.1f  hold_ss %7.1f  hold_ff %7.1f" \
        $::mode $tag [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] \
        [sta::worst_slack -corner fast -min]]
}
figures routed
set floor [expr {min($setup_target, [sta::worst_slack -corner slow -max])}]

# The next slower threshold of the same cell, where outline and pin shapes
# are identical
proc slower {master} {
    if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} [$master getName] -> stem flavour]} {
        return ""
    }
    set other [[ord::get_db] findMaster ${stem}_ASAP7_75t_[dict get {SL L L R} $flavour]]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return ""
    }
    foreach mterm [$master getMTerms] {
        set twin [$other findMTerm [$mterm getName]]
        if {$twin eq "NULL"} {
            return ""
        }
        set shapes {}
        foreach term [list $mterm $twin] {
            set boxes {}
            foreach mpin [$term getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            lappend shapes [lsort $boxes]
        }
        if {[lindex $shapes 0] ne [lindex $shapes 1]} {
            return ""
        }
    }
    return $other
}

# Hold slack of one endpoint at a corner
proc end_hold {pin corner} {
    set ends [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1]
    if {![llength $ends]} {
        return INF
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set swaps {}
set short {}
foreach corner {fast slow} {
    set ends {}
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
                     -group_path_count 5000 -endpoint_path_count 1] {
        set cells {}
        foreach pin [lreverse [[$end path] pins]] {
            if {![$pin is_driver] || [$pin is_top_level_port]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
                continue
            }
            lappend cells [list $pin [$iterm getInst]]
        }
        lappend ends [$end pin] $cells
    }
    foreach {endpoint cells} $ends {
        set slack [end_hold $endpoint $corner]
        foreach item $cells {
            if {$slack >= $hold_target} {
                break
            }
            lassign $item output inst
            set master [$inst getMaster]
            set other [slower $master]
            if {$other eq ""} {
                continue
            }
            $inst swapMaster $other
            set setup [get_property $output slack_max]
            set after [end_hold $endpoint $corner]
            if {($setup ne "INF" && $setup < $floor) || $after <= $slack} {
                $inst swapMaster $master
                continue
            }
            set slack $after
            dict set swaps [$inst getName] [$other getName]
        }
        if {$slack < $hold_target} {
            dict set short [get_full_name $endpoint] [format %.1f $slack]
        }
    }
}
figures swapped
puts "eco_hold_swaps: $mode  [dict size $swaps] swaps; short of the target after them: [dict size $short] $short"

set handle [open $::env(SWAPS) w]
dict for {name master} $swaps {
    puts $handle "$name $master"
}
close $handle
