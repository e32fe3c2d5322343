# ============================================================================
# finish.tcl : filler cells and the final database
# ============================================================================

read_db $::env(INPUT)
set_thread_count $::env(THREADS)

# Plain fillers only, so every row is filled and every n-well reaches a tap.
# Decap cells placed after routing can break the spacing to routed M1. Each
# gap takes the filler of its neighbours' threshold implant.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
report_design_area

write_db $::env(OUTPUT)
write_def $::env(DEF)
write_verilog $::env(NETLIST)
