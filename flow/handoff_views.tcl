# ============================================================================
# handoff_views.tcl : netlists and LEF abstract of the final database
# ============================================================================

read_db $::env(INPUT)
set_thread_count $::env(THREADS)
set output $::env(OUTPUT)
set top [[ord::get_db_block] getName]

# ============================================================================
# Netlists
# ============================================================================
# Tie cells carry logic and stay in the simulation netlist.
write_verilog -include_pwr_gnd $output/$top.pg.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $output/$top.v

# ============================================================================
# Abstract
# ============================================================================
write_abstract_lef -bloat_occupied_layers $output/$top.lef.tmp

# The bloated obstruction stops at the last drawn shape and also covers the
# implant layers. The chip must see every metal taken over the whole outline,
# M8 and M9 included, so the obstruction is written again from the die.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set outline [format "%.3f %.3f %.3f %.3f" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    append obstruction "    LAYER $layer ;\n      RECT $outline ;\n"
}
append obstruction "  END\n"

set handle [open $output/$top.lef.tmp]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $top\n" $text]
if {$start < 0 || $end < $start} {
    error "handoff_views: no obstruction section in the abstract"
}
set handle [open $output/$top.lef w]
puts -nonewline $handle "[string range $text 0 $start]$obstruction[string range $text $end+1 end]"
close $handle
file delete $output/$top.lef.tmp
puts "handoff_views: $output/$top.lef, outline $outline"
