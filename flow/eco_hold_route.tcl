# ============================================================================
# eco_hold_route.tcl : hold and slew buffers of a late ECO round, routed
# incrementally
# ============================================================================
# The second and last rounds of the ECO sessions run on the routes of the
# ECO's full route and plan buffers at a few pins only: hold buffers in
# front of a pin, and slew buffers that split a net halfway between its
# driver and its loads (SPLITS, from flow/eco_final.tcl). They are inserted
# with every other cell held, and only their nets and the nets of the cells
# beside them are routed again. An incremental route of run O's first
# round stopped with DRT-1231 on a pin beside a new buffer, so the wires of
# every net with a pin within 3 um of a new buffer are removed first. A pin
# that still has no access point stops the route; flow.mk then runs the
# stage again with that pin's net routed anew too, as often as four times.

source [file dirname [info script]]/setup.tcl
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ============================================================================
# Plan
# ============================================================================
# Each mode's ECO session lists endpoint pins and the buffers each needs. An
# endpoint listed by several modes takes the largest count.
set planned {}
foreach path $::env(BUFFER_LISTS) {
    set handle [open $path]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {$line eq ""} {
            continue
        }
        if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
            error "eco_hold_route: unparsed line in $path: $line"
        }
        lassign $line name count
        if {![dict exists $planned $name] || [dict get $planned $name] < $count} {
            dict set planned $name $count
        }
    }
    close $handle
}
puts "eco_hold_route: [dict size $planned] endpoints to buffer"

# Nets to split, one name a line, as the database names them
set splits {}
foreach path [expr {[info exists ::env(SPLITS)] ? $::env(SPLITS) : ""}] {
    set handle [open $path]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {$line eq ""} {
            continue
        }
        if {[llength [regexp -all -inline {\S+} $line]] != 1} {
            error "eco_hold_route: unparsed line in $path: $line"
        }
        dict set splits [string trim $line] 1
    }
    close $handle
}
puts "eco_hold_route: [dict size $splits] nets to split"

if {[dict size $planned] == 0 && [dict size $splits] == 0} {
    write_db $::env(OUTPUT)
    exit
}

# ============================================================================
# Insertion
# ============================================================================
# Every placed instance is held while the buffers are legalized, so that no
# routed net but the edited ones changes its pins. The incremental global
# route gives the new nets their guides; without it the router leaves them
# open and still reports no violation.
set status {}
foreach inst [$block getInsts] {
    dict set status [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

# insert_buffer crashes (a null instance name in dbInsertBuffer) unless it is
# given -buffer_name and -net_name.
set inserted 0
dict for {name count} $planned {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        error "eco_hold_route: no pin $name"
    }
    lassign [[$iterm getInst] getLocation] x y
    set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    for {set step 0} {$step < $count} {incr step} {
        set net [$iterm getNet]
        insert_buffer -net [$net getName] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
            -location $location -buffer_name eco_hold -net_name eco_hold_net
        incr inserted
    }
}
puts "eco_hold_route: $inserted hold buffers inserted"

# A slew buffer halfway between the driver and the centre of the loads
# drives every load, so each half of the wire carries about a quarter of
# the whole wire's RC delay. It is the driver's own cell where the driver
# is a buffer, so that it drives the loads as strongly, and a BUFx4f after
# a logic cell.
foreach name [dict keys $splits] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_hold_route: no net $name"
    }
    set driver ""
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
            set split_cell [[[$iterm getInst] getMaster] getName]
            if {![string match BUF* $split_cell]} {
                set split_cell BUFx4f_ASAP7_75t_R
            }
        } else {
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
    }
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    if {$driver eq "" || $count == 0 || [llength $loads] != $count} {
        error "eco_hold_route: net $name has no driver or its $count loads are not found in the timing graph"
    }
    set location [list [expr {([lindex $driver 0] + $sx / $count) / 2.0 / $micron}] \
                       [expr {([lindex $driver 1] + $sy / $count) / 2.0 / $micron}]]
    insert_buffer -net $name -load_pins $loads -buffer_cell $split_cell \
        -location $location -buffer_name eco_slew -net_name eco_slew_net
    puts [format "eco_hold_route: net %s split by a %s at (%.1f, %.1f) um for %d loads" $name $split_cell {*}$location $count]
}
global_connect

detailed_placement

# Wires of the nets beside the new buffers
set reach [expr {3 * $micron}]
set boxes {}
foreach inst [$block getInsts] {
    if {![dict exists $status [$inst getName]]} {
        lappend boxes [$inst getBBox]
    }
}
set nets {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach other $boxes {
        if {[$box xMax] + $reach >= [$other xMin] && [$box xMin] - $reach <= [$other xMax]
            && [$box yMax] + $reach >= [$other yMin] && [$box yMin] - $reach <= [$other yMax]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] $net
                }
            }
            break
        }
    }
}
# Pins that a previous try of this stage found without an access point
# (DRT-1231): their nets are routed again as well.
foreach name [regexp -all -inline {\S+} [expr {[info exists ::env(RETRY_PINS)] ? $::env(RETRY_PINS) : ""}]] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        error "eco_hold_route: no pin $name"
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict set nets [$net getName] $net
    }
}
set destroyed 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_hold_route: wires of $destroyed nets beside the new buffers removed"
global_route -end_incremental -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $status $name]} {
        continue
    }
    lassign [dict get $status $name] placement location
    if {$location ne [$inst getLocation]} {
        incr moved
    }
    $inst setPlacementStatus $placement
}
if {$moved > 0} {
    error "eco_hold_route: $moved placed instances moved"
}
check_placement -verbose

# ============================================================================
# Routing
# ============================================================================
set_routing_layers -signal M1-M7
detailed_route \
    -output_drc $::env(REPORT_DIR)/eco_hold_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/antenna_eco_hold.rpt
if {![design_is_routed]} {
    error "eco_hold_route: some nets are not routed"
}
set violations [drt::detailed_route_num_drvs]
puts "eco_hold_route: routing violations $violations"
if {$violations > 0} {
    error "eco_hold_route: detailed routing left $violations violations"
}

# The database is written before any extraction, which rewrites the wires.
write_db $::env(OUTPUT)
