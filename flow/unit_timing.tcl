# ============================================================================
# unit_timing.tcl : quick placed timing of one RTL unit
# ============================================================================

# A unit is placed alone on a square core and timed register to register at
# SS with placement parasitics. Its wires are shorter than on the die, so the
# figure is a lower bound on the unit's delay, used while re-pipelining.

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}

# ============================================================================
# Netlist and core
# ============================================================================
read_verilog $::env(NETLIST)
link_design $::env(UNIT)

initialize_floorplan -utilization 45 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5 -random

# ============================================================================
# Constraints
# ============================================================================
# Inputs and outputs stand for registers of the neighbouring units, with
# clk-to-Q and a wire on the input side and setup and a wire on the output.
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay  150 -clock clk $inputs
set_output_delay 150 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L $inputs
set_load 5 [all_outputs]

# ============================================================================
# Placement and repair
# ============================================================================
source $platform/setRC.tcl
global_placement -density 0.6 -skip_io
estimate_parasitics -placement

# The reset input reaches hundreds of flops, which on the die hang on a
# local copy of the synchronizer. A port buffer lets repair build that tree.
buffer_ports -inputs
repair_design

# ============================================================================
# Report
# ============================================================================
set worst [sta::worst_slack -max]
puts [format "unit_timing %-14s worst_slack_ps %8.1f  cells %d" $::env(UNIT) $worst [llength [get_cells *]]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout} -digits 0
