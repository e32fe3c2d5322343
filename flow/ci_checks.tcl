# ============================================================================
# ci_checks.tcl : constraint, macro and supply checks for one mode
# ============================================================================

source [file dirname [info script]]/setup.tcl
set mode $::env(MODE)
set misses 0

proc verdict {name passed detail} {
    global misses mode
    puts [format "check %-22s %s  %s" "$mode/$name" [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} {
        incr misses
    }
}

# ============================================================================
# Constraints
# ============================================================================
# Each object query in the SDC fails the check when it matches nothing. The
# queries are wrapped only for this session.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::ci_original_$command
    proc $command {args} [format {
        set found [::ci_original_%1$s {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "%1$s [lindex $args end]"
        }
        return $found
    } $command]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::ci_original_$command $command
}
verdict unmatched [expr {![llength $unmatched]}] \
    [expr {[llength $unmatched] ? [join $unmatched ", "] : "every SDC query matches"}]

# ============================================================================
# Unconstrained endpoints
# ============================================================================
# In scan mode OpenSTA passes no clock through a clock gate whose test enable
# is held at 1, so the registers behind the gates show as unclocked there.
# Sign-off times them, and this check covers func and mbist.
if {$mode ne "scan"} {
    set report $::env(LOG_DIR)/check_setup_$mode.rpt
    check_setup -verbose > $report
    set handle [open $report]
    set warnings [regexp -all -inline -line {^Warning: .*} [read $handle]]
    close $handle
    verdict constrained [expr {![llength $warnings]}] \
        [expr {[llength $warnings] ? [join $warnings " "] : "check_setup clean"}]
}

# Macros and supplies are the same in every mode and are checked with func.
if {$mode ne "func"} {
    exit [expr {$misses ? 1 : 0}]
}

# ============================================================================
# Macros
# ============================================================================
set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend illegal "$name unplaced"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "$name outside"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend illegal "$name off grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$box xMax] > [$obox xMin] && [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
verdict macros [expr {![llength $illegal]}] \
    [expr {[llength $illegal] ? [join [lrange $illegal 0 3] ", "] : "[llength $macros] macros placed, inside, on grid, apart"}]

# ============================================================================
# Supplies
# ============================================================================
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {![llength $floating]}] \
    [expr {[llength $floating] ? "[llength $floating] unconnected, [lindex $floating 0] ..." : "every supply pin on VDD or VSS"}]

# Globally placed cells sit off the rails, so the grid is judged on a
# legalized copy held only in this session.
detailed_placement
foreach net {VDD VSS} {
    set passed [expr {![catch {check_power_grid -net $net} message]}]
    verdict grid_$net $passed [expr {$passed ? "check_power_grid clean" : $message}]
}

exit [expr {$misses ? 1 : 0}]
