# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Synthesis buffers go, so that repair builds each tree from the placed
# loads. ABC's fanout ladders (20 BUFx2 in series on one enable) cost 2 ns.
remove_buffers

# ============================================================================
# Read-data fences
# ============================================================================
# The SRAM read pins drive their loads with no repeater, and left free the
# placer spread a pin's six loads up to 160 um, into the next group's channel
# (-288 ps routed in the pass of 1cae0a2). Each history group therefore gets
# a fence over its channel, from the lowest to the highest read pin, holding
# the first loads of its four macros: the select gates, the lag taps and the
# BIST compare. A gate that ABC shares between two groups goes with the group
# that feeds most of its inputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_margin [expr {round(4.0 * $dbu)}]

proc read_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend loads {*}[read_loads [$pin getNet]]
                }
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend loads $inst
        }
    }
    return $loads
}

set channels {}
foreach inst [$block getInsts] {
    if {![regexp {u_hist_a(\d+)_s\d+} [$inst getName] -> antenna]} {
        continue
    }
    set halo [[$inst getHalo] xMin]
    foreach iterm [$inst getITerms] {
        if {![string match "rd_out*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        dict lappend channels $antenna [list $x $y $halo]
        foreach load [read_loads [$iterm getNet]] {
            dict incr feeds([$load getName]) $antenna
        }
    }
}

dict for {antenna pins} $channels {
    set xs [lmap pin $pins {lindex $pin 0}]
    set ys [lmap pin $pins {lindex $pin 1}]
    set halo [lindex $pins 0 2]
    set core [$block getCoreArea]
    set x_low [expr {[tcl::mathfunc::min {*}$xs] + $halo}]
    set x_high [expr {[tcl::mathfunc::max {*}$xs] - $halo}]
    set y_low [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $read_margin)}]
    set y_high [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $read_margin)}]
    set region [odb::dbRegion_create $block read_a$antenna]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x_low $y_low $x_high $y_high
    set fence($antenna) [odb::dbGroup_create $region read_a$antenna]
    set members($antenna) 0
    puts [format "read fence a%s: %.2f %.2f %.2f %.2f um" $antenna \
        [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] \
        [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}]]
}

foreach name [array names feeds] {
    set best ""
    dict for {antenna count} $feeds($name) {
        if {$best eq "" || $count > [dict get $feeds($name) $best]} {
            set best $antenna
        }
    }
    $fence($best) addInst [$block findInst $name]
    incr members($best)
}
foreach antenna [lsort [array names members]] {
    puts "read fence a$antenna: $members($antenna) cells"
}

# The cells fill about a third of the area left by the macros. A moderate
# density keeps each unit together without packing the channels.
set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]

# Timing weights are set once, at 30% overflow. Each timing pass rebuffers
# every net, which took an hour at 100,000 cells, and repair follows anyway.
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven -keep_resize_below_overflow 0 \
        -timing_driven_net_reweight_overflow 30
}

# The placer counts every blockage of the core against each fence's own area,
# which drove the fences' target density below zero and stopped the run
# (GPL-0305). The slot blockages are therefore lifted for this one command.
# The slots keep no cells meanwhile, since their rows are cut.
set slots {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend slots [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}

global_placement {*}$options

foreach slot $slots {
    odb::dbBlockage_create $block {*}$slot
}

# The fences have done their work once the loads are placed. Kept, they would
# make the legalizer push every later buffer and clock cell out of the channel.
foreach antenna [array names fence] {
    set region [$fence($antenna) getRegion]
    odb::dbGroup_destroy $fence($antenna)
    odb::dbRegion_destroy $region
}

# Buffers kept from the timing-driven passes need their supplies.
global_connect

write_db $::env(OUTPUT)
