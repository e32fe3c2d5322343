# ============================================================================
# pdn.tcl : tap cells, supply connections and power grid
# ============================================================================

read_db $::env(INPUT)
set_thread_count $::env(THREADS)

# ============================================================================
# Taps
# ============================================================================
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps, M5 also running over the macros
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# Mesh fed from the bumps, with M7 joining it to M6 every 25 um
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4   -pitch 25.0 -offset 6.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 25.0 -offset 5.472

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the cut spacing above M6 (V6 wants 45 nm, V8 a
# wider pitch), so the pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================
# The SRAM supplies are horizontal M4 stripes, crossed by the M5 straps.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} \
    -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $::env(OUTPUT)
