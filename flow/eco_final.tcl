# ============================================================================
# eco_final.tcl : the ECO's last hold and slew plan, timed as sign-off reads
# ============================================================================
# Run O's sign-off found two kinds of misses that the earlier ECO sessions
# (flow/eco.tcl) could not see:
#
# - scan_en hold into the scan enables of 22 registers behind clock gates in
#   g_antenna[*].u_doppler_corr, -20.0 ps at FF. In scan mode the flow's
#   sessions hold each gate's SE at 0 so that the clock passes, but
#   open_clock_gates in flow/setup.tcl names each pin from the database,
#   whose instance names keep their backslashes, and its get_pins finds no
#   pin for the 476 gates in generate blocks. Those gates stay closed by
#   test_mode, and the registers behind them were not timed in scan mode.
#   This session opens every gate by its pin object and checks that all of
#   them are at 0.
# - slew of 371 ps (limit 320 ps) at the two loads of a history read-select
#   net that the ECO's full route led 248 um, mostly on M2 and M3, where the
#   loads are 100 um from the driver. No stage repairs slew on the
#   extracted wires after routing.
#
# As sign-off does, the session reads the extracted parasitics before the
# SDC, so that the port budgets take their reference register from the
# extracted clock arrivals. Sign-off times each corner in a session of its
# own and picks the register nearest that corner's mean arrival, whereas a
# session with both corners picks the one nearest both means; the hold
# target of a path from an input port is raised by the amount the two picks
# differ where that makes the path look better here than at sign-off.
#
# The session plans only: hold buffers in front of endpoint pins and slew
# buffers that split a net halfway, each listed for flow/eco_hold_route.tcl,
# which inserts and routes them. A session that has extracted must not route
# or write the database.

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set mode  $::env(MODE)

# Hold slack aimed for at both corners, in ps, as in flow/eco.tcl
set hold_target 2.0
# Load slew aimed for at the slow corner, in ps; sign-off's limit is 320 ps.
set slew_target $::env(SLEW_TARGET)
# Setup slack at SS that an endpoint must keep above each hold buffer's delay
set setup_target $::env(ECO_SETUP_TARGET)

# ============================================================================
# Parasitics, then constraints
# ============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(REPORT_DIR)/eco_final_$mode.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_DIR)/eco_final_$mode.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Every clock gate held open in scan mode, by its SE pin object. The case
# value differs from the one test_mode propagates, which OpenSTA reports
# once for each gate (STA-1521); the constraint is the value that holds.
if {[file tail $::env(SDC)] eq "scan.sdc"} {
    set gates [get_cells -filter "ref_name =~ ICG*" *]
    set pins  [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    if {[llength $pins] != [llength $gates] || [llength $gates] == 0} {
        error "eco_final: [llength $gates] clock gates but [llength $pins] SE pins"
    }
    suppress_message STA 1521
    set_case_analysis 0 $pins
    set closed 0
    foreach pin $pins {
        if {[sta::pin_sim_logic_value $pin] ne "0"} {
            incr closed
        }
    }
    if {$closed > 0} {
        error "eco_final: $closed of [llength $pins] clock gates not held open"
    }
    puts "eco_final: $mode  [llength $pins] clock gates held open by SE at 0"
}

proc figures {tag} {
    set line [format "eco_final: %-5s %-7s setup_ss %7.1f  hold_ss %7.1f  hold_ff %7.1f  slew %5d" \
        $::mode $tag [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] \
        [sta::worst_slack -corner fast -min] [sta::max_slew_violation_count]]
    puts $line
}
figures routed

# ============================================================================
# Port budgets against sign-off's pick
# ============================================================================
# For each clock with a reference register, the arrival of the register this
# session picked less that of the register nearest the mean at each corner
# alone, the pick of a one-corner session. A positive shift makes paths
# from input ports look that much better here.
set shifts {}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock
    set chosen $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name pins means
    set picked [::clock_arrival::at_vertex [lindex [$chosen vertices] 0] rise 1]
    dict for {corner mean} $means {
        set nearest ""
        set offset ""
        dict for {pin corners} $pins {
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $rising $name $corner]} {
                continue
            }
            set off [expr {abs([dict get $rising $name $corner] - $mean)}]
            if {$offset eq "" || $off < $offset} {
                set offset $off
                set nearest [dict get $rising $name $corner]
            }
        }
        if {$nearest eq ""} {
            error "eco_final: no register of $name at $corner"
        }
        set shift [sta::time_sta_ui [expr {[dict get $picked $name $corner] - $nearest}]]
        dict set shifts $name $corner $shift
        puts [format "eco_final: %-5s reference of %s at %s: %s, %+.1f ps from the one-corner pick" \
            $mode $name $corner [sta::get_full_name $chosen] $shift]
    }
}

# ============================================================================
# Hold buffers
# ============================================================================
# As in flow/eco.tcl: a BUFx2 RVT gives about 12 ps at FF and at most 30 ps at
# SS, so an endpoint takes one buffer for each 12 ps it lacks, where its
# setup slack at SS covers 30 ps a buffer above the setup target.
set hold_step  12.0
set hold_setup 30.0
set largest 0.0
dict for {clock corners} $shifts {
    dict for {corner shift} $corners {
        set largest [expr {max($largest, $shift)}]
    }
}
set planned {}
set refused {}
foreach corner {fast slow} {
    set ends {}
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max [expr {$hold_target + $largest}] \
                     -group_path_count 5000 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set clock [get_property $end startpoint_clock]
        set slack [sta::time_sta_ui [$end slack]]
        if {[$start is_top_level_port] && $clock ne "" && [dict exists $shifts [get_full_name $clock] $corner]} {
            set slack [expr {$slack - max(0.0, [dict get $shifts [get_full_name $clock] $corner])}]
        }
        lappend ends [$end pin] $slack
    }
    foreach {pin slack} $ends {
        if {$slack >= $hold_target} {
            continue
        }
        set name  [get_full_name $pin]
        set count [expr {int(ceil(($hold_target - $slack) / $hold_step))}]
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
# Endpoints that share the output net of a buffer, as the scan enables of
# one register group share their scan_en buffer, take the buffers they all
# need in front of that buffer's input instead, and only the rest at their
# own pins. The buffer's input must have the setup slack for them.
set by_net {}
dict for {name count} $planned {
    set net [get_nets -quiet -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
    if {$net ne ""} {
        dict lappend by_net [get_full_name $net] $name
    }
}
set shared 0
dict for {net_name names} $by_net {
    if {[llength $names] < 4} {
        continue
    }
    set net    [get_nets [string map {[ \\[ ] \\]} $net_name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {![string match BUF* [get_property $cell ref_name]] || [llength $input] != 1} {
        continue
    }
    set common [tcl::mathfunc::min {*}[lmap name $names {dict get $planned $name}]]
    set setup [get_property $input slack_max]
    if {$setup ne "INF" && $setup < $setup_target + $common * $hold_setup} {
        continue
    }
    set input_name [get_full_name $input]
    if {![dict exists $planned $input_name] || [dict get $planned $input_name] < $common} {
        dict set planned $input_name $common
    }
    foreach name $names {
        set rest [expr {[dict get $planned $name] - $common}]
        if {$rest > 0} {
            dict set planned $name $rest
        } else {
            dict unset planned $name
        }
    }
    incr shared
    puts "eco_final: $mode  $common buffers in front of $input_name for [llength $names] endpoints on $net_name"
}

set handle [open $::env(BUFFERS) w]
dict for {name count} $planned {
    puts $handle "$name $count"
}
close $handle
set total [tcl::mathop::+ 0 {*}[dict values $planned]]
puts "eco_final: $mode  $total hold buffers planned at [dict size $planned] pins, refused at [dict size $refused]: $refused"

# ============================================================================
# Slew buffers
# ============================================================================
# Nets whose pins span more than 40 um are read; a net with a load above the
# target gets a buffer halfway between its driver and its loads' centre.
set micron [$block getDbUnitsPerMicron]
set splits {}
foreach sta_net [get_nets *] {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} {
        continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < 40 * $micron} {
        continue
    }
    set worst 0.0
    foreach load [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst > $slew_target} {
        dict set splits [$net getName] $worst
    }
}
set handle [open $::env(SPLITS) w]
dict for {name slew} $splits {
    puts $handle $name
    puts [format "eco_final: %-5s slew %.1f ps on %s, split planned" $mode $slew $name]
}
close $handle
puts "eco_final: $mode  slew buffers planned on [dict size $splits] nets"
