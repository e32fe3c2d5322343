# ============================================================================
# extract.tcl : parasitic extraction of the final database
# ============================================================================

read_db $::env(INPUT)
set_thread_count $::env(THREADS)

# The kit has one set of extraction rules, used at both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT)
