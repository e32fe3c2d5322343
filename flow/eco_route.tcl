# ============================================================================
# eco_route.tcl : mbist setup repair and hold buffers, routed again
# ============================================================================
# Run O's routed database missed mbist setup by 40.9 ps (63.6 ps after the
# ECO's clock swaps) on the BIST select's buffer chain into the history
# macros' write data, which the threshold swaps cannot close, and its ECO
# planned hold buffers at 220 endpoints. An incremental detailed route of
# those buffers stopped with DRT-1231 on a pin of an untouched net. This
# stage therefore repairs mbist setup on the extracted parasitics, inserts
# the planned hold buffers, routes the design globally again and then
# routes every signal net in detail from the new guides, as the routing
# stage does.

source [file dirname [info script]]/setup.tcl
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/mbist.sdc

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
            error "eco_route: unparsed line in $path: $line"
        }
        lassign $line name count
        if {![dict exists $planned $name] || [dict get $planned $name] < $count} {
            dict set planned $name $count
        }
    }
    close $handle
}
puts "eco_route: [dict size $planned] endpoints to buffer"


# ============================================================================
# Global routes and parasitics
# ============================================================================
# The extraction of the routed database gives the repair its wires. The
# detailed wires are then removed and the design is routed globally in this
# session, so that the incremental route around the edits starts from the
# router's own state (an incremental route from stored guides stopped run O
# with GRT-0228).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(REPORT_DIR)/eco_route_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_DIR)/eco_route_before.spef
}
puts "eco_route: mbist before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_route: detailed wires of $destroyed nets removed"

if {[dict size $planned] == 0 && [sta::worst_slack -corner slow -max] >= $::env(SETUP_MARGIN)} {
    puts "eco_route: no hold buffer planned and mbist setup met, database unchanged"
    write_db $::env(OUTPUT)
    exit
}

set status {}
foreach inst [$block getInsts] {
    dict set status [$inst getName] \
        [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route \
    -critical_nets_percentage 5 \
    -resistance_aware \
    -congestion_iterations 100
estimate_parasitics -global_routing
foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_DIR)/eco_route_before.spef
}
global_route -start_incremental

# ============================================================================
# mbist setup
# ============================================================================
# The margin covers the change of the wires from the new detailed route.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 200
puts "eco_route: mbist after repair, extracted parasitics and estimates of the changed nets"
report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Hold buffers
# ============================================================================
# The plan counts the buffers on the extracted wires. A scan input, whose
# setup has nanoseconds to spare, gets one buffer more against the change of
# the wires from the new detailed route.
# insert_buffer crashes (a null instance name in dbInsertBuffer) unless it is
# given -buffer_name and -net_name.
set inserted 0
dict for {name count} $planned {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        error "eco_route: no pin $name"
    }
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        incr count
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
puts "eco_route: $inserted hold buffers inserted"
global_connect

# Only the repair's new and resized cells and the hold buffers move in the
# legalization: every other cell is held.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $status $name] 2] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus FIRM
    }
}
detailed_placement
global_route -end_incremental -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $status $name]} {
        continue
    }
    lassign [dict get $status $name] placement location master
    if {$master eq [[$inst getMaster] getName] && $location ne [$inst getLocation]} {
        incr moved
    }
    $inst setPlacementStatus $placement
}
if {$moved > 0} {
    error "eco_route: $moved placed instances moved"
}
check_placement -verbose
estimate_parasitics -global_routing
puts "eco_route: mbist on the new global routes"
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Routing
# ============================================================================
set_routing_layers -signal M1-M7
detailed_route \
    -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/antenna_eco.rpt
if {![design_is_routed]} {
    error "eco_route: some nets are not routed"
}
set violations [drt::detailed_route_num_drvs]
puts "eco_route: routing violations $violations"
if {$violations > 0} {
    error "eco_route: detailed routing left $violations violations"
}
report_design_area

# The database is written before any extraction, which rewrites the wires.
write_db $::env(OUTPUT)
