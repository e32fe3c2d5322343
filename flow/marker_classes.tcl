# ============================================================================
# marker_classes.tcl : router checker markers by rule and surroundings
# ============================================================================

read_db $::env(INPUT)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report $::env(REPORT)
set_thread_count $::env(THREADS)

# ============================================================================
# Checker
# ============================================================================
# A report of the checker from an earlier run of this script can be read
# again with CHECK_REPORT, which saves the few minutes the check takes.
if {[info exists ::env(CHECK_REPORT)]} {
    file copy -force $::env(CHECK_REPORT) $report.drc
} else {
    drt::check_drc -output_file $report.drc
}

# ============================================================================
# Tile edges
# ============================================================================
# The stand-alone checker runs in tiles of 7 x 7 global-routing cells, each
# with a halo, and a marker at a tile edge can come from wires that the tile
# sees only in part. The distance of each marker to the nearest tile edge is
# measured from the grid of the database.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "marker_classes: the database has no global-routing grid"
}
set tile_x {}
set index 0
foreach line [$grid getGridX] {
    if {$index % 7 == 0} {
        lappend tile_x $line
    }
    incr index
}
set tile_y {}
set index 0
foreach line [$grid getGridY] {
    if {$index % 7 == 0} {
        lappend tile_y $line
    }
    incr index
}

proc edge_distance {box} {
    lassign $box x0 y0 x1 y1
    set best 1e12
    foreach x $::tile_x {
        set best [expr {min($best, abs($x0 - $x), abs($x1 - $x))}]
        if {$x0 <= $x && $x <= $x1} {
            set best 0
        }
    }
    foreach y $::tile_y {
        set best [expr {min($best, abs($y0 - $y), abs($y1 - $y))}]
        if {$y0 <= $y && $y <= $y1} {
            set best 0
        }
    }
    return $best
}

# ============================================================================
# Surroundings
# ============================================================================
# Shapes are binned on a 5 um grid so that each marker looks only at its own
# neighbourhood.
set bin [expr {5 * $micron}]
proc bin_add {table box value} {
    upvar #0 $table bins
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
        for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
            lappend bins($i,$j) $value
        }
    }
}

proc near {a_box b_box reach} {
    lassign $a_box ax0 ay0 ax1 ay1
    lassign $b_box x0 y0 x1 y1
    return [expr {$ax0 <= $x1 + $reach && $x0 - $reach <= $ax1
                  && $ay0 <= $y1 + $reach && $y0 - $reach <= $ay1}]
}

# Macro outlines
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set rect [$inst getBBox]
        lappend macros [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
}

# Supply wires and vias, by layer
array set supply {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set layers {}
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                foreach via_box [$via getBoxes] {
                    lappend layers [[$via_box getTechLayer] getName]
                }
            } else {
                set layers [list [[$sbox getTechLayer] getName]]
            }
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            foreach layer [lsort -unique $layers] {
                bin_add supply_$layer $box $box
            }
        }
    }
}

# Instance pins
array set pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set rect [$iterm getBBox]
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        bin_add pins $box $box
    }
}

proc bin_near {table box reach} {
    upvar #0 $table bins
    lassign $box x0 y0 x1 y1
    set i [expr {(($x0 + $x1) / 2) / $::bin}]
    set j [expr {(($y0 + $y1) / 2) / $::bin}]
    if {![info exists bins($i,$j)]} {
        return 0
    }
    foreach item $bins($i,$j) {
        if {[near $box $item $reach]} {
            return 1
        }
    }
    return 0
}

# ============================================================================
# Classes
# ============================================================================
set reach [expr {$micron / 10}]
set halo  [expr {$micron / 2}]
set handle [open $report w]
puts $handle [format "%-22s %-5s %-7s %-6s %-6s %-6s %-6s %s" rule layer nets edge_um tile macro supply pin]
set total 0
set handle_in [open $report.drc]
set text [read $handle_in]
close $handle_in
set pattern {violation type: ([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
set blocks [regexp -all -inline -- $pattern $text]
if {[regexp -all {violation type:} $text] != [llength $blocks] / 8} {
    error "marker_classes: [regexp -all {violation type:} $text] markers but [expr {[llength $blocks] / 8}] parsed"
}
foreach {all rule sources bx0 by0 bx1 by1 layer} $blocks {
    set box [lmap value [list $bx0 $by0 $bx1 $by1] {expr {round($value * $micron)}}]
    set nets [llength [lsort -unique [regexp -all -inline {net:\S+} $sources]]]
    set edge [edge_distance $box]
    set at_tile [expr {$edge <= $reach}]
    set at_macro 0
    lassign $box mx0 my0 mx1 my1
    foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        set inside [expr {$mx0 >= $x0 + $halo && $mx1 <= $x1 - $halo && $my0 >= $y0 + $halo && $my1 <= $y1 - $halo}]
        if {[near $box $macro $halo] && !$inside} {
            set at_macro 1
        }
    }
    set at_supply [bin_near supply_$layer $box $reach]
    set at_pin    [bin_near pins $box $reach]
    puts $handle [format "%-22s %-5s %-7d %-6.3f %-6d %-6d %-6d %d" \
        [string map {" " _} [string trim $rule]] $layer $nets [expr {double($edge) / $micron}] \
        $at_tile $at_macro $at_supply $at_pin]
    incr total
}
close $handle
puts "marker_classes: $total markers written to $report"
