# ============================================================================
# eco_trunk_spacing.tcl : wires beside the clock trunks held to the LEF's
# spacing for a wide wire
# ============================================================================
# The trunk rule of flow/cts.tcl makes M6 and M7 wires three times the
# minimum width at twice the minimum spacing: 0.096 um wide, 0.064 um apart.
# The LEF's spacing table asks 0.072 um beside any wire wider than 0.033 um,
# and sign-off's routing check holds the trunk nets to the LEF's spacing.
# The router holds them to the rule's, so the incremental routes of the ECO
# rounds laid some wires 0.064 um from a trunk. This stage raises the rule's
# spacing on M6 and M7 to the LEF's for the rule's width, measures every M6
# and M7 shape against the shapes of the trunk nets, routes the nets found
# too close again beside keep-out strips, and measures once more: any pair
# still closer than the LEF's spacing stops the stage.
#
# A pair of two trunk nets reroutes the shorter of them, and a trunk too
# close to a supply strap reroutes the trunk.

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set rule  [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
    error "eco_trunk_spacing: no rule clock_trunk in the database"
}
set layers {M6 M7}

# ============================================================================
# Rule
# ============================================================================
foreach name $layers {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        error "eco_trunk_spacing: rule clock_trunk has no $name entry"
    }
    set width [$layer_rule getWidth]
    set old [$layer_rule getSpacing]
    set lef [$layer getSpacing $width]
    if {$lef > $old} {
        $layer_rule setSpacing $lef
    }
    puts "eco_trunk_spacing: $name rule width $width spacing $old, LEF spacing for that width $lef, rule spacing now [$layer_rule getSpacing] (database units)"
}

# ============================================================================
# Shapes
# ============================================================================
# Every wire shape on M6 and M7, segments and the metal of vias, as
# {x0 y0 x1 y1} in database units, by layer and net.
proc wire_shapes {net layers} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set itr   [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $pshape]} {
            set shape [$pshape cget -shape]
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "eco_trunk_spacing: net [$net getName] has a via that is not a technology via"
                }
                # The via's origin from its outline and its own boxes
                set boxes [$via getBoxes]
                set x_min [lindex [lsort -integer [lmap vb $boxes {$vb xMin}]] 0]
                set y_min [lindex [lsort -integer [lmap vb $boxes {$vb yMin}]] 0]
                set ox [expr {[$box xMin] - $x_min}]
                set oy [expr {[$box yMin] - $y_min}]
                foreach vb $boxes {
                    set name [[$vb getTechLayer] getName]
                    if {$name in $layers} {
                        dict lappend shapes $name [list [expr {$ox + [$vb xMin]}] [expr {$oy + [$vb yMin]}] \
                                                        [expr {$ox + [$vb xMax]}] [expr {$oy + [$vb yMax]}]]
                    }
                }
            } else {
                set name [[$shape getTechLayer] getName]
                if {$name in $layers} {
                    dict lappend shapes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $shapes
}

# LEF spacing between two shapes of a layer, by the wider of the two
proc lef_spacing {layer a b} {
    global spacing_cache
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
    set key "$layer,$width"
    if {![info exists spacing_cache($key)]} {
        set spacing_cache($key) [[[ord::get_db_tech] findLayer $layer] getSpacing $width]
    }
    return $spacing_cache($key)
}

# Pairs of shapes closer than the LEF's spacing, one of them a trunk net's.
# Each pair is {trunk_net other_net layer x y distance required}, with the
# distance in database units between the nearest edges (0 where they touch).
set bin_size 2000
proc trunk_pairs {} {
    global block layers bin_size
    set trunk_nets {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_trunk"} {
            lappend trunk_nets $net
        }
    }
    if {[llength $trunk_nets] == 0} {
        error "eco_trunk_spacing: no net carries the rule clock_trunk"
    }
    # Trunk shapes in bins, each entry {net_name layer box}
    array set bins {}
    set count 0
    foreach net $trunk_nets {
        dict for {layer boxes} [wire_shapes $net $layers] {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                # Reach of the widest spacing the table holds (0.072 um)
                set reach 100
                for {set bx [expr {($x0 - $reach) / $bin_size}]} {$bx <= ($x1 + $reach) / $bin_size} {incr bx} {
                    for {set by [expr {($y0 - $reach) / $bin_size}]} {$by <= ($y1 + $reach) / $bin_size} {incr by} {
                        lappend bins($layer,$bx,$by) [list [$net getName] $box]
                    }
                }
                incr count
            }
        }
    }
    puts "eco_trunk_spacing: [llength $trunk_nets] trunk nets, $count shapes on $layers"

    set pairs {}
    set seen {}
    set checked 0
    # Signal and clock nets, trunk nets among them, then the supply straps
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            set shapes {}
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} {
                        continue
                    }
                    set name [[$sbox getTechLayer] getName]
                    if {$name in $layers} {
                        dict lappend shapes $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                }
            }
        } else {
            set shapes [wire_shapes $net $layers]
        }
        set name [$net getName]
        dict for {layer boxes} $shapes {
            foreach box $boxes {
                incr checked
                lassign $box x0 y0 x1 y1
                set candidates {}
                for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
                    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
                        if {[info exists bins($layer,$bx,$by)]} {
                            lappend candidates {*}$bins($layer,$bx,$by)
                        }
                    }
                }
                foreach candidate [lsort -unique $candidates] {
                    lassign $candidate trunk tbox
                    if {$trunk eq $name} {
                        continue
                    }
                    lassign $tbox tx0 ty0 tx1 ty1
                    set dx [expr {max(0, max($tx0 - $x1, $x0 - $tx1))}]
                    set dy [expr {max(0, max($ty0 - $y1, $y0 - $ty1))}]
                    set required [lef_spacing $layer $box $tbox]
                    if {$dx * $dx + $dy * $dy < $required * $required} {
                        set key [lsort [list $trunk $name]]
                        if {[dict exists $seen "$key $layer $box $tbox"] || [dict exists $seen "$key $layer $tbox $box"]} {
                            continue
                        }
                        dict set seen "$key $layer $box $tbox" 1
                        set distance [expr {int(sqrt($dx * $dx + $dy * $dy))}]
                        lappend pairs [list $trunk $name $layer \
                            [expr {(max($x0, $tx0) + min($x1, $tx1)) / 2}] [expr {(max($y0, $ty0) + min($y1, $ty1)) / 2}] \
                            $distance $required [$net getSigType]]
                    }
                }
            }
        }
    }
    puts "eco_trunk_spacing: $checked shapes on $layers measured against the trunks"
    return $pairs
}

proc report_pairs {pairs what} {
    global block
    set micron [$block getDbUnitsPerMicron]
    foreach pair $pairs {
        lassign $pair trunk other layer x y distance required
        puts [format "eco_trunk_spacing: %s: %s and %s on %s at (%.3f, %.3f) um, %d against %d" \
            $what $trunk $other $layer [expr {double($x) / $micron}] [expr {double($y) / $micron}] $distance $required]
    }
    puts "eco_trunk_spacing: $what: [llength $pairs] pairs closer than the LEF's spacing"
}

set pairs [trunk_pairs]
report_pairs $pairs before

if {[llength $pairs] == 0} {
    write_db $::env(OUTPUT)
    exit
}

# ============================================================================
# Nets to route again
# ============================================================================
set nets {}
foreach pair $pairs {
    lassign $pair trunk other layer x y distance required type
    set trunk_net [$block findNet $trunk]
    set other_net [$block findNet $other]
    if {$type in {POWER GROUND}} {
        set net $trunk_net
    } elseif {[$other_net getNonDefaultRule] ne "NULL"} {
        # Two trunks: the shorter is routed again
        set net [expr {[[$trunk_net getWire] getLength] < [[$other_net getWire] getLength] ? $trunk_net : $other_net}]
    } else {
        set net $other_net
    }
    dict set nets [$net getName] $net
}
puts "eco_trunk_spacing: wires of [dict size $nets] nets removed: [lsort [dict keys $nets]]"

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental
dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
}

# ============================================================================
# Keep-out strips
# ============================================================================
# The router holds a new wire 0.064 um from a kept trunk wire even with the
# rule raised (a probe on run Q's database laid the 14 nets again at the same
# places), so thin routing blockages keep the new wires away while they are
# routed. On M6 and M7 a wire on the second track beside a 0.096 um trunk lies
# 0.064 um from it. A strip 0.008 um thick, 0.072 um from each side and end
# of every wide trunk shape, lies inside any such wire, so the router moves
# it one track further. The side strips reach past the trunk's ends by half
# the spacing, where a wire on that track would be too close at the corner.
# A strip stays 0.048 um clear of every kept shape (above the end-of-line
# window of 0.04 um), and the LEF's spacing clear of a kept wide shape, so
# that no kept wire breaks a rule against it; where that cannot be, the
# strip is cut. The strips are removed after the route.
set strip_thickness 8
set strip_clearance 48
proc kept_bins {layers} {
    global block bin_size
    upvar kept kept
    array unset kept
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia] && [[$sbox getTechLayer] getName] in $layers} {
                        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                        set layer [[$sbox getTechLayer] getName]
                        lassign $box x0 y0 x1 y1
                        for {set bx [expr {($x0 - 200) / $bin_size}]} {$bx <= ($x1 + 200) / $bin_size} {incr bx} {
                            for {set by [expr {($y0 - 200) / $bin_size}]} {$by <= ($y1 + 200) / $bin_size} {incr by} {
                                lappend kept($layer,$bx,$by) $box
                            }
                        }
                    }
                }
            }
            continue
        }
        dict for {layer boxes} [wire_shapes $net $layers] {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                for {set bx [expr {($x0 - 200) / $bin_size}]} {$bx <= ($x1 + 200) / $bin_size} {incr bx} {
                    for {set by [expr {($y0 - 200) / $bin_size}]} {$by <= ($y1 + 200) / $bin_size} {incr by} {
                        lappend kept($layer,$bx,$by) $box
                    }
                }
            }
        }
    }
}
kept_bins $layers

# Intervals of [lo, hi] left after removing [cut_lo, cut_hi]
proc cut_intervals {intervals cut_lo cut_hi} {
    set left {}
    foreach interval $intervals {
        lassign $interval lo hi
        if {$cut_hi <= $lo || $cut_lo >= $hi} {
            lappend left $interval
            continue
        }
        if {$cut_lo > $lo} {
            lappend left [list $lo $cut_lo]
        }
        if {$cut_hi < $hi} {
            lappend left [list $cut_hi $hi]
        }
    }
    return $left
}

set obstructions_before [llength [$block getObstructions]]
set strips {}
set cut 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_trunk"} {
        continue
    }
    dict for {layer boxes} [wire_shapes $net $layers] {
        set tech_layer [$tech findLayer $layer]
        set min_width [$tech_layer getWidth]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set width [expr {min($x1 - $x0, $y1 - $y0)}]
            if {$width <= $min_width} {
                continue
            }
            set space [$tech_layer getSpacing $width]
            set reach [expr {($space + 1) / 2}]
            set t $strip_thickness
            # {axis fixed_lo fixed_hi lo hi}: axis x runs along x at fixed y
            set candidates [list \
                [list x [expr {$y1 + $space}] [expr {$y1 + $space + $t}] [expr {$x0 - $reach}] [expr {$x1 + $reach}]] \
                [list x [expr {$y0 - $space - $t}] [expr {$y0 - $space}] [expr {$x0 - $reach}] [expr {$x1 + $reach}]] \
                [list y [expr {$x1 + $space}] [expr {$x1 + $space + $t}] [expr {$y0 - $reach}] [expr {$y1 + $reach}]] \
                [list y [expr {$x0 - $space - $t}] [expr {$x0 - $space}] [expr {$y0 - $reach}] [expr {$y1 + $reach}]]]
            foreach candidate $candidates {
                lassign $candidate axis f0 f1 lo hi
                set intervals [list [list $lo $hi]]
                if {$axis eq "x"} {
                    set sx0 $lo; set sx1 $hi; set sy0 $f0; set sy1 $f1
                } else {
                    set sx0 $f0; set sx1 $f1; set sy0 $lo; set sy1 $hi
                }
                set near {}
                for {set bx [expr {$sx0 / $bin_size}]} {$bx <= $sx1 / $bin_size} {incr bx} {
                    for {set by [expr {$sy0 / $bin_size}]} {$by <= $sy1 / $bin_size} {incr by} {
                        if {[info exists kept($layer,$bx,$by)]} {
                            lappend near {*}$kept($layer,$bx,$by)
                        }
                    }
                }
                foreach other [lsort -unique $near] {
                    lassign $other ox0 oy0 ox1 oy1
                    set other_width [expr {min($ox1 - $ox0, $oy1 - $oy0)}]
                    set clearance [expr {$other_width > $min_width ? max($strip_clearance, [$tech_layer getSpacing $other_width]) : $strip_clearance}]
                    # Strictly inside the clearance: the strip's own trunk
                    # shape lies exactly the spacing away and cuts nothing.
                    if {$axis eq "x"} {
                        if {$oy0 - $clearance < $sy1 && $oy1 + $clearance > $sy0} {
                            set intervals [cut_intervals $intervals [expr {$ox0 - $clearance}] [expr {$ox1 + $clearance}]]
                        }
                    } else {
                        if {$ox0 - $clearance < $sx1 && $ox1 + $clearance > $sx0} {
                            set intervals [cut_intervals $intervals [expr {$oy0 - $clearance}] [expr {$oy1 + $clearance}]]
                        }
                    }
                }
                if {[llength $intervals] != 1 || $intervals ne [list [list $lo $hi]]} {
                    incr cut
                }
                foreach interval $intervals {
                    lassign $interval ilo ihi
                    if {$ihi - $ilo < $t} {
                        continue
                    }
                    if {$axis eq "x"} {
                        lappend strips [odb::dbObstruction_create $block $tech_layer $ilo $f0 $ihi $f1]
                    } else {
                        lappend strips [odb::dbObstruction_create $block $tech_layer $f0 $ilo $f1 $ihi]
                    }
                }
            }
        }
    }
}
puts "eco_trunk_spacing: [llength $strips] keep-out strips beside the trunks, $cut of them cut at kept shapes"

global_route -end_incremental -verbose

set_routing_layers -signal M1-M7
detailed_route \
    -output_drc $::env(REPORT_DIR)/eco_trunk_spacing_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/antenna_eco_trunk_spacing.rpt
if {![design_is_routed]} {
    error "eco_trunk_spacing: some nets are not routed"
}
set violations [drt::detailed_route_num_drvs]
puts "eco_trunk_spacing: routing violations $violations"
if {$violations > 0} {
    error "eco_trunk_spacing: detailed routing left $violations violations"
}

foreach strip $strips {
    odb::dbObstruction_destroy $strip
}
set obstructions_after [llength [$block getObstructions]]
puts "eco_trunk_spacing: keep-out strips removed, $obstructions_after obstructions left, $obstructions_before before the strips"
if {$obstructions_after != $obstructions_before} {
    error "eco_trunk_spacing: [expr {$obstructions_after - $obstructions_before}] obstructions left behind"
}

set pairs [trunk_pairs]
report_pairs $pairs after
if {[llength $pairs] > 0} {
    error "eco_trunk_spacing: [llength $pairs] pairs are still closer than the LEF's spacing"
}

# The database is written before any extraction, which rewrites the wires.
write_db $::env(OUTPUT)
