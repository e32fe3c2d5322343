# ============================================================================
# setup.tcl : corners, libraries and parasitic estimates
# ============================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set_thread_count $::env(THREADS)

# ============================================================================
# Corners
# ============================================================================
# The standard cells come first, so the session keeps their ps and fF units.
# The SRAMs have one typical view, which stands in at both corners.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# ============================================================================
# Database
# ============================================================================
read_db $::env(INPUT)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# ============================================================================
# Parasitics
# ============================================================================
# The platform's layer values are kept. Against run F's extraction they
# overestimate short nets and clock leaves but not the long and SRAM read
# nets, and every lower set tried made setup at global route optimistic.
source $platform/setRC.tcl

# Clock wires are taken at the values that bring the placement estimate of
# run F's routed tree to its extraction at the register clock pins (mean
# error 0.0 ps, 5th to 95th percentile -4.2 to +3.7 ps). The M5 values read
# those pins 45 ps late, which skewed the hold repair and the balance of the
# divided clock after the tree.
set_wire_rc -clock -resistance 0.0160 -capacitance 0.125

# M8 and M9 carry no resistance in the platform, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ============================================================================
# Clock gates in scan mode
# ============================================================================
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# so the scan SDC's test_mode would leave every gated register untimed in the
# flow's scan sessions, shift hold included. Those sessions hold each gate's
# SE pin at 0 instead, which leaves ENA free and the clock passing. Sign-off
# reads the SDC as it is and times the gates itself.
proc open_clock_gates {} {
    if {[file tail $::env(SDC)] ne "scan.sdc"} {
        return
    }
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set name [string map {[ \\[ ] \\]} [$inst getName]]
            set_case_analysis 0 [get_pins $name/SE]
            incr count
        }
    }
    puts "setup: $count clock gates held open by SE at 0 for scan timing"
}
