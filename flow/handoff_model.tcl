# ============================================================================
# handoff_model.tcl : Liberty timing model of the block at one corner
# ============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [string toupper $::env(CORNER)]
set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================
# One corner only in this session. With several, the model takes the slow
# clock-to-output arcs at every corner.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Routed design
# ============================================================================
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# The model would count the clock port's driving cell into every arc, and
# the chip times its own driver into the pin, so clk is left without one.
rename set_driving_cell set_driving_cell_ports
proc set_driving_cell {args} {
    set ports {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_name $port] ne "clk"} {
            lappend ports $port
        }
    }
    set_driving_cell_ports {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(SDC)

# ============================================================================
# Model
# ============================================================================
# Arcs count from the clock pin, so the insertion delay is inside them.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ancud_ce_$::env(CORNER) -cell_name ancud_ce $::env(OUTPUT)

# ============================================================================
# Supply pins
# ============================================================================
# The model lists VDD and VSS as plain inputs. They are written again as
# supply pins at the corner's voltage, as the LEF has them.
set handle [open $::env(OUTPUT)]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "handoff_model: no nominal voltage in the model"
}
set supplies 0
foreach {pin type} {VDD primary_power VSS primary_ground} {
    set supply "pg_pin(\"$pin\") {\n      voltage_name : \"$pin\";\n      pg_type : $type;\n    }"
    incr supplies [regsub "pin\\(\"$pin\"\\) \{\[^\}\]*\}" $text $supply text]
}
if {$supplies != 2} {
    error "handoff_model: $supplies of the two supply pins found in the model"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (\"VDD\", $voltage);\n  voltage_map (\"VSS\", 0.0);" text
set handle [open $::env(OUTPUT) w]
puts -nonewline $handle $text
close $handle
