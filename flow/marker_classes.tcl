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
drt::check_drc -output_file $report.drc -marker_name CHECK
set category [$block findMarkerCategory CHECK]
if {$category eq "NULL" || $category eq ""} {
    error "marker_classes: the checker left no marker category"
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
    set best 1e12
    foreach x $::tile_x {
        set best [expr {min($best, abs([$box xMin] - $x), abs([$box xMax] - $x))}]
        if {[$box xMin] <= $x && $x <= [$box xMax]} {
            set best 0
        }
    }
    foreach y $::tile_y {
        set best [expr {min($best, abs([$box yMin] - $y), abs([$box yMax] - $y))}]
        if {[$box yMin] <= $y && $y <= [$box yMax]} {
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
    for {set i [expr {[$box xMin] / $::bin}]} {$i <= [$box xMax] / $::bin} {incr i} {
        for {set j [expr {[$box yMin] / $::bin}]} {$j <= [$box yMax] / $::bin} {incr j} {
            lappend bins($i,$j) $value
        }
    }
}

proc near {a_box b_list reach} {
    lassign $b_list x0 y0 x1 y1
    return [expr {[$a_box xMin] <= $x1 + $reach && $x0 - $reach <= [$a_box xMax]
                  && [$a_box yMin] <= $y1 + $reach && $y0 - $reach <= [$a_box yMax]}]
}

# Macro outlines
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
            foreach layer [lsort -unique $layers] {
                bin_add supply_$layer $sbox [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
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
        set box [$iterm getBBox]
        bin_add pins $box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc bin_near {table box reach} {
    upvar #0 $table bins
    set i [expr {(([$box xMin] + [$box xMax]) / 2) / $::bin}]
    set j [expr {(([$box yMin] + [$box yMax]) / 2) / $::bin}]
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
foreach rule [$category getMarkerCategories] {
    foreach marker [$rule getMarkers] {
        set box   [$marker getBBox]
        set layer [[$marker getTechLayer] getName]
        set nets  {}
        foreach source [$marker getSources] {
            if {[$source getObjectType] eq "dbNet"} {
                lappend nets [$source getName]
            } elseif {[$source getObjectType] eq "dbITerm"} {
                lappend nets [[$source getNet] getName]
            }
        }
        set nets [llength [lsort -unique $nets]]
        set edge [edge_distance $box]
        set at_tile [expr {$edge <= $halo}]
        set at_macro 0
        foreach macro $macros {
            lassign $macro x0 y0 x1 y1
            set inside [expr {[$box xMin] >= $x0 + $halo && [$box xMax] <= $x1 - $halo
                              && [$box yMin] >= $y0 + $halo && [$box yMax] <= $y1 - $halo}]
            if {[near $box $macro $halo] && !$inside} {
                set at_macro 1
            }
        }
        set at_supply [bin_near supply_$layer $box $reach]
        set at_pin    [bin_near pins $box $reach]
        puts $handle [format "%-22s %-5s %-7d %-6.3f %-6d %-6d %-6d %d" \
            [string map {" " _} [$rule getName]] $layer $nets [expr {double($edge) / $micron}] \
            $at_tile $at_macro $at_supply $at_pin]
        incr total
    }
}
close $handle
puts "marker_classes: $total markers written to $report"
