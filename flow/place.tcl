# ============================================================================
# place.tcl : electrical repair, legalization and timing repair
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# ============================================================================
# Electrical repair
# ============================================================================
# Port buffers keep the port wires short and give the budgets fixed drivers.
# Synthesis leaves one tie cell for each constant, shared by every pin that
# must stay constant (flop set pins, the synchronizers' first D, two ports),
# so each load gets a tie cell of its own next to it.
buffer_ports

# buffer_ports leaves out inputs that mission mode holds by case analysis
# (scan_en, test_mode), so any input whose net still reaches more than one
# buffer gets its port buffer here, beside the pin.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}
        || [llength [get_clocks -quiet [$bterm getName]]] > 0} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    if {[llength $iterms] == 1
        && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name [$bterm getName]_port_buffer
    puts "place: port buffer on [$bterm getName] for [llength $iterms] loads"
}
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# ============================================================================
# Reset copies and clock gates
# ============================================================================
# Global placement leaves a release copy near its synchronizer and a clock
# gate near its enable logic. Release 1.0's worst path ran from a copy at the
# south edge through 21 buffers to the far lane it resets. Each core release
# copy and each register clock gate moves to the centre of the pins it
# drives; repair then buffers its net from there. The divider gate stays for
# the clock tree step, which fixes it at the root.
set moved 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {![string match u_clock_reset.u_core_reset.g_copy* $name]
        && !([string match ICG* [$master getName]] && $name ne "u_clock_reset.u_div_gate.u_icg")} {
        continue
    }
    set output [$inst getFirstOutput]
    set net    [$output getNet]
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            incr count
        }
    }
    if {$count == 0} {
        error "place: $name drives no load"
    }
    set x [expr {$x / $count - [$master getWidth] / 2}]
    set y [expr {$y / $count}]
    $inst setLocation $x $y
    puts [format "place: %s moved to the centre of %d loads, %.1f %.1f um" \
        $name $count [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    incr moved
}
puts "place: $moved release copies and clock gates moved"

# test_mode is held by case analysis in every mode, so repair never buffers
# the nets behind it, and they now reach release copies across the die (run
# L: 37 pins up to 469 ps of slew on one inverter's net). They are repaired
# with the case lifted.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Legalization
# ============================================================================
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================
# Setup is repaired against the slow corner. Hold waits for the clock tree,
# since ideal clocks show none of the skew it has to cover. Repair is bounded
# to the worst tenth of the failing endpoints: the full set (4,182 endpoints,
# 2.3 ns short) had not finished one pass in 15 minutes.
repair_timing -setup -setup_margin 5 -repair_tns 10 -max_passes 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $::env(OUTPUT)
