# ============================================================================
# eco_clock_gates.tcl : clock gate thresholds for the clock slew at TT
# ============================================================================
# Sign-off limits the slew at every register clock pin to 60 ps at the
# typical corner, which the flow's sessions (slow and fast) do not time. Run
# O's routed database read 60.9 ps at the 30 registers behind
# g_antenna[2].u_doppler_corr.u_gate_pipeline.u_icg_leaf_118, an ICGx4 RVT
# with 22.9 fF of load. This session times the extracted database at TT
# alone and moves each clock gate whose registers see more than the target
# to the next faster threshold of the same outline and pins, until they are
# below it or no faster twin is left. A threshold swap keeps every routed
# wire. The swaps are only listed here; flow/eco_apply.tcl makes them on the
# routed database, since a session that has extracted must not write it.

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set_thread_count $::env(THREADS)
suppress_message STA 1212

foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(INPUT)
set block [ord::get_db_block]

# Clock slew aimed for at TT, in ps: sign-off's limit is 60 ps, and the
# flow's extraction read run O's worst pin as sign-off did (60.90 ps).
set target $::env(CLOCK_SLEW_TARGET)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(REPORT_DIR)/eco_clock_gates.spef
read_spef $::env(REPORT_DIR)/eco_clock_gates.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Worst slew at the clock pins of the registers behind a gate (an STA cell)
proc gate_slew {cell} {
    set worst 0.0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach net [get_nets -quiet -of_objects $output] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set worst [expr {max($worst, [get_property $load slew_max])}]
            }
        }
    }
    return $worst
}

# The next threshold of the same cell, where outline and pins are identical
proc faster {master} {
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [$master getName] -> stem flavour]} {
        return ""
    }
    set other [[ord::get_db] findMaster ${stem}_ASAP7_75t_[dict get {R L L SL} $flavour]]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return ""
    }
    foreach mterm [$master getMTerms] {
        set twin [$other findMTerm [$mterm getName]]
        if {$twin eq "NULL"} {
            return ""
        }
        set shapes {}
        foreach term [list $mterm $twin] {
            set boxes {}
            foreach mpin [$term getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            lappend shapes [lsort $boxes]
        }
        if {[lindex $shapes 0] ne [lindex $shapes 1]} {
            return ""
        }
    }
    return $other
}

set gates [get_cells -filter "ref_name =~ ICG*" *]
set worst 0.0
foreach cell $gates {
    set worst [expr {max($worst, [gate_slew $cell])}]
}
puts [format "eco_clock_gates: %d gates, worst register clock slew at TT %.2f ps, target %.1f ps" \
    [llength $gates] $worst $target]

set swaps {}
foreach cell $gates {
    set inst [sta::sta_to_db_inst $cell]
    set before [gate_slew $cell]
    set slew $before
    set first [[$inst getMaster] getName]
    while {$slew > $target && [set other [faster [$inst getMaster]]] ne ""} {
        $inst swapMaster $other
        set slew [gate_slew $cell]
    }
    if {[[$inst getMaster] getName] ne $first} {
        dict set swaps [$inst getName] [[$inst getMaster] getName]
        puts [format "eco_clock_gates: %s %s to %s, %.2f to %.2f ps" \
            [get_full_name $cell] $first [[$inst getMaster] getName] $before $slew]
    }
    if {$slew > $target} {
        puts [format "eco_clock_gates: %s left at %.2f ps with no faster twin" [get_full_name $cell] $slew]
    }
}

# Every register clock pin, behind a gate or not
set worst 0.0
set over 0
foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $target} {
        incr over
        puts [format "eco_clock_gates: %s at %.2f ps" [get_full_name $pin] $slew]
    }
}
puts [format "eco_clock_gates: %d swaps, worst register clock slew at TT %.2f ps, %d pins above the target" \
    [dict size $swaps] $worst $over]

set handle [open $::env(SWAPS) w]
dict for {name master} $swaps {
    puts $handle "$name $master"
}
close $handle
