# ============================================================================
# power_clock_pins.tcl : register power with data activity at zero
# ============================================================================

# The sign-off power session's inputs are read from its own script in the
# power folder, so the libraries, parasitics and activity are the same.
set folder $::env(POWER_DIR)
set handle [open $folder/power.tcl]
set settings [regexp -all -inline -line {^set ::so::\S+ .*$} [read $handle]]
close $handle
namespace eval ::so {}
foreach line $settings {
    eval $line
}
foreach name {libs odb spef annotate} {
    if {![info exists ::so::$name]} {
        error "power_clock_pins: $folder/power.tcl sets no ::so::$name"
    }
}

foreach lib $::so::libs {
    read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $folder/ports.sdc
source $::so::annotate

# ============================================================================
# Registers with their data held
# ============================================================================
# Every pin of a register but its clock is held still, so what is left of
# its internal power is the clock pin's.
set registers [all_registers -cells]
foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} {
            continue
        }
        set_power_activity -pins $pin -density 0 -duty 0.5
    }
}

set table [open $::env(OUTPUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $registers {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "power_clock_pins: [llength $registers] registers written to $::env(OUTPUT)"
