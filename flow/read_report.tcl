# ============================================================================
# read_report.tcl : history read nets, timing and load spread
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(REPORT) w]
set details $::env(REPORT).paths
set spreads [open $::env(REPORT).spread w]
file delete $details

# Loads are followed through repair buffers, so that the spread is that of
# the logic the macro feeds.
proc first_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend loads {*}[first_loads [$pin getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# ============================================================================
# Timing through the read pins
# ============================================================================
puts $handle [format "%-12s %9s %9s %9s %9s %6s %8s  %-12s %s" \
    macro setup_ss setup_ff hold_ss hold_ff loads mean_um worst_net box_um]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]

foreach name $macros {
    set inst [$block findInst $name]
    set pins [get_pins -quiet $name/rd_out*]
    set slacks {}
    foreach {delay corner} {max slow max fast min slow min fast} {
        set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner]
        lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]
        report_checks -through $pins -path_delay $delay -corner $corner \
            -fields {slew cap fanout} -digits 1 >> $details
    }

    # Spread of each read net's loads, as the box around pin and loads
    set count 0
    set nets 0
    set total 0.0
    set worst 0.0
    set worst_net ""
    set worst_box ""
    foreach iterm [$inst getITerms] {
        if {![string match "rd_out*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads [first_loads [$iterm getNet]]
        incr count [llength $loads]
        lassign [$iterm getAvgXY] found x y
        set xs [list $x]
        set ys [list $y]
        foreach load $loads {
            set box [[$load getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
        set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set span [expr {$width + $height}]
        puts $spreads [format "spread %s %s loads %d box %.1f x %.1f um" \
            $name [[$iterm getMTerm] getName] [llength $loads] $width $height]
        incr nets
        set total [expr {$total + $span}]
        if {$span > $worst} {
            set worst $span
            set worst_net [[$iterm getMTerm] getName]
            set worst_box [format "%.1f x %.1f" $width $height]
        }
    }
    regsub {^.*\.(u_hist_[^.]*)\..*$} $name {\1} short
    puts $handle [format "%-12s %9.1f %9.1f %9.1f %9.1f %6d %8.1f  %-12s %s" \
        $short {*}$slacks $count [expr {$total / max(1, $nets)}] $worst_net $worst_box]
}

close $spreads
close $handle
