# ============================================================================
# eco.tcl : threshold swaps and buffers on the routed database
# ============================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
open_clock_gates

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set rules      $platform/rcx_patterns.rules
set mode       $::env(MODE)
set log        [open $report_dir/eco_$mode.rpt w]

# Setup swaps aim above zero, so that the signed-off database keeps a margin
# against the extraction and the sign-off tool's small differences. Values are
# in the SDC's unit (ps).
set setup_target $::env(ECO_SETUP_TARGET)

# ============================================================================
# Procedures
# ============================================================================
# Parasitics as at sign-off, read back at both corners
proc extract {spef} {
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc figures {tag} {
    set values [dict create \
        setup_ss [sta::worst_slack -corner slow -max] \
        tns_ss   [sta::total_negative_slack -corner slow -max] \
        hold_ss  [sta::worst_slack -corner slow -min] \
        hold_ff  [sta::worst_slack -corner fast -min] \
        slew     [sta::max_slew_violation_count] \
        cap      [sta::max_capacitance_violation_count]]
    set line [format "eco: %-5s %-9s setup_ss %7.1f  tns_ss %9.1f  hold_ss %7.1f  hold_ff %7.1f  slew %5d  cap %5d" \
        $::mode $tag {*}[dict values $values]]
    puts $line
    puts $::log $line
    return $values
}

proc worst_hold {} {
    return [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
}

# Setup short of the target, summed over the endpoints below it
proc setup_shortfall {} {
    set shortfall 0.0
    foreach end [find_timing_paths -path_delay max -corner slow -slack_max $::setup_target \
                     -group_path_count 1000 -endpoint_path_count 1] {
        set shortfall [expr {$shortfall + $::setup_target - [sta::time_sta_ui [$end slack]]}]
    }
    return $shortfall
}

proc hold_tns {} {
    return [expr {[sta::total_negative_slack -corner slow -min] + [sta::total_negative_slack -corner fast -min]}]
}

# Outline with the pin and obstruction shapes on the metal and via layers,
# which the routed wires see. The threshold implants differ by design.
proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] in {ROUTING CUT}} {
            lappend shapes OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $shapes
}

# The next threshold of the same cell, step 1 faster and -1 slower, only
# where outline and pins are identical
proc variant {master step} {
    if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> stem flavour]} {
        return ""
    }
    set order {R L SL}
    set index [expr {[lsearch $order $flavour] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set other [[ord::get_db] findMaster ${stem}_ASAP7_75t_[lindex $order $index]]
    if {$other eq "NULL" || [footprint $master] ne [footprint $other]} {
        return ""
    }
    return $other
}

# Cells of the failing paths are swapped one at a time. A swap stays when
# the total negative slack of its own check improves and the other check
# is no worse than its floor. The cells are listed before any swap because
# a timing update frees the paths.
proc path_cells {check corners} {
    set cells {}
    set limit [expr {$check eq "max" ? $::setup_target : 0.0}]
    foreach corner $corners {
        foreach end [find_timing_paths -path_delay $check -corner $corner -slack_max $limit \
                         -group_path_count 200 -endpoint_path_count 1] {
            foreach pin [[$end path] pins] {
                if {![$pin is_driver]} {
                    continue
                }
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
                    continue
                }
                dict set cells [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    return [dict values $cells]
}

proc swap_paths {check step floor} {
    set count 0
    set tried {}
    set corners [expr {$check eq "max" ? {slow} : {slow fast}}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set before $count
        foreach inst [path_cells $check $corners] {
            if {[dict exists $tried [$inst getName]]} {
                continue
            }
            dict set tried [$inst getName] 1
            set master [$inst getMaster]
            set other  [variant $master $step]
            if {$other eq ""} {
                continue
            }
            if {$check eq "max"} {
                set cost [setup_shortfall]
                $inst swapMaster $other
                set keep [expr {[setup_shortfall] < $cost - 0.01
                                && [worst_hold] >= $floor}]
            } else {
                set cost [hold_tns]
                $inst swapMaster $other
                set keep [expr {[hold_tns] > $cost + 0.01
                                && [sta::worst_slack -corner slow -max] >= $floor}]
            }
            if {$keep} {
                incr count
                puts $::log "swap [$inst getName] [$master getName] [$other getName]"
            } else {
                $inst swapMaster $master
            }
        }
        if {$count == $before} {
            break
        }
    }
    return $count
}

# Fingerprint of every routed net, from its wire encoding
proc wire_prints {} {
    set prints {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} {
            dict set prints [$net getName] none
            continue
        }
        set data {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            lappend data [$wire getOpcode $index] [$wire getData $index]
        }
        dict set prints [$net getName] [zlib crc32 $data]
    }
    return $prints
}

# Clock buffers and inverters behind the port, through the clock gates
proc clock_cells {} {
    set frontier [list [[$::block findBTerm clk] getNet]]
    set seen {}
    set cells {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]
                || [[$iterm getMTerm] getName] in {ENA SE}} {
                continue
            }
            if {![string match ICG* $master]} {
                lappend cells $inst
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        }
    }
    return $cells
}

# ============================================================================
# Clock tree threshold
# ============================================================================
# The tree is eight buffers deep, and run F's extracted insertion was
# 385.8 ps against 350 ps. Each clock buffer's SLVT twin has the same outline
# and pins, so the swap keeps every wire and cuts the insertion by about 15%
# (227.2 to 194.1 ps on run I's placed tree). Later sessions find nothing
# left to swap.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set clock_swaps 0
foreach inst [clock_cells] {
    set master [$inst getMaster]
    while {[set faster [variant $master 1]] ne ""} {
        set master $faster
    }
    if {$master ne [$inst getMaster]} {
        $inst swapMaster $master
        incr clock_swaps
    }
}
puts $log "eco: clock cells to SLVT $clock_swaps"
puts "eco: $mode  clock cells to SLVT $clock_swaps"

# ============================================================================
# Routed database as read
# ============================================================================
extract $report_dir/eco_routed_$mode.spef
set start [figures routed]
set setup_floor [expr {min(0.0, [dict get $start setup_ss])}]
set hold_floor  [expr {min(0.0, min([dict get $start hold_ss], [dict get $start hold_ff]))}]

# ============================================================================
# Threshold swaps
# ============================================================================
# Every threshold of a cell has one outline and one set of pin shapes, so a
# swap keeps every routed wire and the extracted parasitics stay valid.
set setup_swaps [swap_paths max 1 $hold_floor]
figures setup
set setup_floor [expr {min($setup_target, max($setup_floor, [sta::worst_slack -corner slow -max]))}]
set hold_swaps [swap_paths min -1 $setup_floor]
puts $log "eco: threshold swaps $setup_swaps setup $hold_swaps hold"
set swapped [figures swapped]

# ============================================================================
# Hold buffers
# ============================================================================
# Endpoints still short of hold after the swaps get delay buffers in front of
# the pin. A BUFx2 RVT into a flop pin gives about 12 ps at FF and at most 30
# ps at SS, so an endpoint takes one buffer for each 12 ps it lacks, where its
# setup slack at SS covers 30 ps a buffer above the setup target. This
# session has extracted the routed wires, and a session that has extracted
# must not route, so the buffers are only listed here. flow/eco_route.tcl
# inserts them on the routed database with the swaps applied.
set hold_cell  BUFx2_ASAP7_75t_R
set hold_step  12.0
set hold_setup 30.0
set planned    {}
set refused    {}
foreach corner {fast slow} {
    # The path ends die with the next timing query (the setup slack below),
    # so their pins and slacks are taken first.
    set ends {}
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                     -group_path_count 5000 -endpoint_path_count 1] {
        lappend ends [$end pin] [sta::time_sta_ui [$end slack]]
    }
    foreach {pin slack} $ends {
        set name  [get_full_name $pin]
        set count [expr {int(ceil((2.0 - $slack) / $hold_step))}]
        if {[dict exists $planned $name] && [dict get $planned $name] >= $count} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {[sta::sta_to_db_pin $pin] eq "NULL"
            || ($setup ne "INF" && $setup < $setup_target + $count * $hold_setup)} {
            dict set refused $name [format "hold %.1f setup %s" $slack $setup]
            continue
        }
        dict set planned $name $count
    }
}
set handle [open $::env(BUFFERS) w]
dict for {name count} $planned {
    puts $handle "$name $count"
}
close $handle
puts $log "eco: hold buffers planned at [dict size $planned] endpoints, refused at [dict size $refused]: $refused"
puts "eco: $mode  hold buffers planned at [dict size $planned] endpoints, refused at [dict size $refused]"

# ============================================================================
# Left after the swaps
# ============================================================================
set failing [expr {[dict get $swapped setup_ss] < 0.0}]
set ties {}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        if {$net ne "NULL" && [$net getITermCount] > 2} {
            lappend ties $inst
        }
    }
}
puts $log [format "eco: left     setup %s  tie cells with several loads %d" \
    [expr {$failing ? "failing" : "met"}] [llength $ties]]
puts [format "eco: left     setup %s  tie cells with several loads %d" \
    [expr {$failing ? "failing" : "met"}] [llength $ties]]

close $log

# Extraction rewrites every routed wire in its own order, and run I's
# database written after it had ends without their extension and shorts on
# M6 that the router had not left. Only the threshold swaps and the buffer
# plan leave this session, as lists that flow/eco_apply.tcl and
# flow/eco_route.tcl make on the routed database.
set handle [open $::env(SWAPS) w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        puts $handle "$name [[$inst getMaster] getName]"
    }
}
close $handle
