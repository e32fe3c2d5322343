# ============================================================================
# cell_library.tcl : simulation models of the ASAP7 cells from Liberty
# ============================================================================

yosys -import

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# The ICG cells have no function that Yosys reads and come from
# clock_gate_cells.v instead.
foreach vt {LVT RVT SLVT} {
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}

write_verilog -noattr $::env(OUTPUT)
