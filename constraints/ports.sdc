# ============================================================================
# ports.sdc : derates, port drivers and budgets for all modes
# ============================================================================

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have only a typical view, so their delays get 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside  [at_mean_arrival $axi_clock]

# FFT interface
set fft_inputs [get_ports -filter "direction == input" fft_*]
set_input_delay  {*}$core_outside -max 376 $fft_inputs
set_input_delay  {*}$core_outside -min 0   $fft_inputs

# fft_ready goes back to the FFT's own registers and gets the same share of
# the cycle as the FFT's outputs.
set_output_delay {*}$core_outside -max 376 [get_ports fft_ready]
set_output_delay {*}$core_outside -min 0   [get_ports fft_ready]

# SINR and indications
set_output_delay {*}$core_outside -max 423 [get_ports {sinr_* rlm_*}]
set_output_delay {*}$core_outside -min 0   [get_ports {sinr_* rlm_*}]

# AXI4-Lite, without its asynchronous reset
set axi_inputs  [get_ports -filter "direction == input && name != axi_rst_n" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$axi_outside -max 1035 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 1035 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# Test and control ports. They come from and go to modem registers on the
# same clock tree, so they take the FFT and SINR budgets. The divider phase
# is sampled straight into div_en_q.
set control_inputs [get_ports {mbist_start clk_div_phase scan_en scan_in*}]
set_input_delay  {*}$core_outside -max 376 $control_inputs
set_input_delay  {*}$core_outside -min 0   $control_inputs
set control_outputs [get_ports {mbist_done mbist_fail scan_out*}]
set_output_delay {*}$core_outside -max 423 $control_outputs
set_output_delay {*}$core_outside -min 0   $control_outputs

# test_mode has no delay: every mode holds it by case analysis.
