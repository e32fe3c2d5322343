# ============================================================================
# cts.tcl : clock tree, macro clock pins and register clock gates
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]

# Buffer that takes over every load of a net
proc insert_buffer_on {net master name x y} {
    set block [ord::get_db_block]
    set output [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# ============================================================================
# Root
# ============================================================================
# The tree builder gives the SRAMs a macro tree of their own, clocked ahead
# of the registers that capture their read data. Each SRAM clock pin is
# therefore stood in for by a flop at the pin during the build, and takes
# that flop's place on its leaf net afterwards.
set proxies {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        set pin_box [$pin getBBox]
        set proxy [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] [$inst getName]_clock_proxy]
        $proxy setLocation [$pin_box xCenter] [$pin_box yCenter]
        $proxy setPlacementStatus PLACED
        $pin disconnect
        [$proxy findITerm CLK] connect $net
        lappend proxies $proxy $pin
    }
}

# The divider gate leaves the net too, or it is moved out to its sinks.
set gate [$block findInst u_clock_reset.u_div_gate.u_icg]
set gate_clock [$gate findITerm CLK]
$gate_clock disconnect

# A strong buffer at the clock pin takes the trunk off the port, which the
# modem drives with a BUFx2. It is fixed, as is the gate beside it, or the
# tree builder moves both up to the centre of their sinks.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {[$pin_box xMin] - 540}]
set root_y [[$block getCoreArea] yMin]
set root_buffer [insert_buffer_on [$block findNet clk] BUFx16f_ASAP7_75t_L clk_root $root_x $root_y]
global_connect
detailed_placement
$root_buffer setPlacementStatus FIRM
$gate setPlacementStatus FIRM
set root_net [[$root_buffer findITerm Y] getNet]

# The divided clock gets a root buffer of its own beside the gate. Without
# it the ICGx1 drove some 100 um of wire to the centre of the AXI registers
# at a slew of 255 ps and 124 ps of delay.
set gate_box [$gate getBBox]
set axi_root_buffer [insert_buffer_on [$block findNet axi_clk] BUFx16f_ASAP7_75t_L axi_clk_root \
    [$gate_box xMax] [$gate_box yMin]]
global_connect
detailed_placement
$axi_root_buffer setPlacementStatus FIRM
set axi_root_net [[$axi_root_buffer findITerm Y] getNet]

# ============================================================================
# Register clock gates
# ============================================================================
# A gate at the root of a tree of its own reaches its registers through
# buffers that no ungated branch matches: run M's first tree had 257 ps of
# skew that way. The gated registers therefore join the ungated ones for the
# build, with every gate taken out, and after the build each group of a
# gate's registers on one leaf gets a gate of its own in place of the leaf
# buffer, fed from the net above the leaf. An ICGx4 into a part of a leaf is
# about as fast as the BUFx8 to BUFx16f leaf buffer into the whole leaf.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gated_sinks {}
set gate_spares {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $gate} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            dict set gated_sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [list $iterm $inst]
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    [$inst findITerm CLK] disconnect
    $inst swapMaster $gate_master
    dict set gate_spares [$inst getName] [list $inst $gated_net]
}
puts "cts: [dict size $gate_spares] register clock gates out of the build, [dict size $gated_sinks] registers"

# ============================================================================
# Tree
# ============================================================================
# LVT buffers throughout (the far west registers miss the insertion cap with
# RVT). Obstruction awareness is off: it pushed branch points out of the
# history band and left leaf nets of 120 um, 60 ps late.
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis \
    -clk_nets [list [$root_net getName] [$axi_root_net getName]] \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list [lrange $tree_buffers 0 2] \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 40 \
    -no_obstruction_aware \
    -repair_clock_nets \
    -apply_ndr none

# ============================================================================
# Tree nets and stray sinks
# ============================================================================
# Walked down from a root through the buffers. Dummy loads (clkload) end no
# branch. Branch nets drive buffers, leaf nets only registers.
#
# The builder can leave a sink it did not cluster on a branch net, and
# -repair_clock_nets then splits that net with a buffer of its own. In run E
# one AXI register hung on 145 um of branch wire in the gated tree, with a
# clock slew of 69.7 ps at TT. Every sink found on a net that also drives
# tree buffers moves to the nearest leaf net of the same root.
#
# A register clock gate starts a tree of its own. Its output net is walked
# as a root, so a stray sink only ever moves to a leaf behind the same gate.
proc tree_nets {root} {
    set branches {}
    set leaves {}
    set strays {}
    set gates {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks {}
        set buffers 0
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [string match clkload* [$inst getName]]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
                incr buffers
            } elseif {[string match ICG* $master]} {
                if {[[$load getMTerm] getName] eq "CLK"} {
                    lappend gates [[$inst findITerm GCLK] getNet]
                    incr buffers
                }
            } else {
                lappend sinks $load
            }
        }
        if {$buffers} {
            lappend branches $net
            lappend strays {*}$sinks
        } elseif {[llength $sinks]} {
            lappend leaves $net
        }
    }
    return [list $branches $leaves $strays $gates]
}

set roots [list $root_net [$block findNet axi_clk]]
while {[llength $roots]} {
    set root  [lindex $roots 0]
    set roots [lrange $roots 1 end]
    lassign [tree_nets $root] branches leaves strays gates
    lappend roots {*}$gates
    foreach sink $strays {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        set nearest ""
        set best 0
        foreach leaf $leaves {
            foreach pin [$leaf getITerms] {
                if {[$pin isOutputSignal]} {
                    lassign [[$pin getInst] getLocation] x y
                    set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
                    if {$nearest eq "" || $distance < $best} {
                        set nearest $leaf
                        set best $distance
                    }
                }
            }
        }
        if {$nearest eq ""} {
            continue
        }
        puts [format "cts: %s moved from branch %s to leaf %s, %.1f um from its buffer" \
            [[$sink getInst] getName] [[$sink getNet] getName] [$nearest getName] [expr {$best / 1000.0}]]
        $sink disconnect
        $sink connect $nearest
    }
}
lassign [tree_nets $root_net] trunk_nets

# ============================================================================
# Macro clock pins and divider gate
# ============================================================================
# Each stand-in becomes a buffer in its place that drives the SRAM. The
# buffer is fed from the net above the stand-in's leaf, so that the SRAM
# clock pin sits at the depth of the registers and its 25 fF pin loads no
# leaf. Fed from the leaf, as in run F, it added a stage of about 50 ps.
set stand_in_leaves {}
foreach {proxy pin} $proxies {
    set leaf_net [[$proxy findITerm CLK] getNet]
    lappend stand_in_leaves $leaf_net
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    set branch_net [[$leaf_buffer findITerm A] getNet]
    lassign [$proxy getLocation] x y
    set name [string map {. _} [[$pin getInst] getName]]_clk
    odb::dbInst_destroy $proxy
    set macro_net [odb::dbNet_create $block $name]
    $pin connect $macro_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] ${name}_buffer]
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $macro_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Each gate's registers on one leaf get a gate of their own, fed from the
# net above the leaf. The first group of a gate keeps the gate and its net.
set leaf_groups {}
dict for {name entry} $gated_sinks {
    lassign $entry iterm inst
    dict lappend leaf_groups [list [[$iterm getNet] getName] [$inst getName]] $iterm
}
set parts 0
set fed_branches {}
dict for {key sinks} $leaf_groups {
    lassign $key leaf_name gate_name
    set leaf_net [$block findNet $leaf_name]
    lappend stand_in_leaves $leaf_net
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    set branch_net [[$leaf_buffer findITerm A] getNet]
    lassign [dict get $gate_spares $gate_name] inst gated_net
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        set icg $inst
        set net $gated_net
    } else {
        set name ${gate_name}_leaf_[incr parts]
        set icg [odb::dbInst_create $block $gate_master $name]
        foreach pin {ENA SE} {
            [$icg findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [string map {[ _ ] _ . _ \\ {}} $name]_clk]
        $net setSigType CLOCK
        [$icg findITerm GCLK] connect $net
    }
    set x 0
    set y 0
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    $icg setLocation [expr {$x / [llength $sinks] - [$gate_master getWidth] / 2}] [expr {$y / [llength $sinks]}]
    $icg setPlacementStatus PLACED
    [$icg findITerm CLK] connect $branch_net
    dict set fed_branches [$branch_net getName] $branch_net
}
puts "cts: [dict size $leaf_groups] register clock gates on [llength [lsort -unique $stand_in_leaves]] leaves"


# Leaf buffers left with dummy loads alone go
foreach leaf_net [lsort -unique $stand_in_leaves] {
    set loads {}
    foreach load [$leaf_net getITerms] {
        if {[$load isInputSignal]} {
            lappend loads [$load getInst]
        }
    }
    if {[llength [lsearch -all -inline -not -glob [lmap inst $loads {$inst getName}] clkload*]]} {
        continue
    }
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    puts [format "cts: leaf buffer %s removed with %d dummy loads" [$leaf_buffer getName] [llength $loads]]
    foreach inst $loads {
        odb::dbInst_destroy $inst
    }
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf_net
}

# A branch net that took many gates in place of a few leaf buffers is split
# among copies of its own buffer, each fed from the same net above, so that
# the depth stays and no branch drives more than 16 gates and leaf buffers.
# Run M's first such tree had 64 loads and 112 ps of slew on one branch.
proc cluster {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach sink $sinks x $xs y $ys {
        lappend keyed [list [expr {$width >= $height ? $x : $y}] $sink]
    }
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [cluster [lrange $sorted $half end] $size]]
}

set copies 0
dict for {name branch_net} $fed_branches {
    set driver [[$branch_net getFirstOutput] getInst]
    set above  [[$driver findITerm A] getNet]
    set sinks  {}
    foreach iterm [$branch_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set groups [cluster $sinks 16]
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_copy_[incr copies]]
        set net  [odb::dbNet_create $block [$copy getName]_clk]
        $net setSigType CLOCK
        [$copy findITerm A] connect $above
        [$copy findITerm Y] connect $net
        set x 0
        set y 0
        foreach sink $group {
            $sink disconnect
            $sink connect $net
            lassign [[$sink getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
}
puts "cts: $copies branch buffers copied to spread the gates"

# The gate sits at the root of the trunk
$gate_clock connect $root_net
global_connect
detailed_placement

# ============================================================================
# Divided clock
# ============================================================================
# The constraints are read again with the tree built, so that the clocks
# propagate and the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# The AXI registers sit close to the gate and would be clocked some 100 ps
# ahead of the core, on paths that are timed synchronously. Buffers after the
# gate delay the whole branch until the two means lie within 10 ps.
set gate_output [$gate findITerm GCLK]
set step 0
while {[mean_clock_arrival axi_clk slow] < [mean_clock_arrival clk slow] - 10 && $step < 8} {
    incr step
    set delay_buffer [insert_buffer_on [$gate_output getNet] BUFx4_ASAP7_75t_L axi_clk_delay_$step \
        [$gate_box xMax] [$gate_box yMin]]
    detailed_placement
    estimate_parasitics -placement
}
puts [format "cts: axi_clk delayed by %d buffers, mean arrival %.1f ps against %.1f ps" \
    $step [mean_clock_arrival axi_clk slow] [mean_clock_arrival clk slow]]

report_clock_latency -clocks {clk axi_clk}
report_clock_skew

# ============================================================================
# Trunk rule
# ============================================================================
# Wide wires at double spacing on M6 and M7, where global routing keeps
# every clock net that drives only buffers. The width is three times the
# minimum, because the deck allows no even multiple (M6.W.3, M7.W.3).
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M6:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ============================================================================
# Summary
# ============================================================================
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(OUTPUT)
