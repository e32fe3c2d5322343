# ============================================================================
# eco_apply.tcl : threshold swaps of an ECO session on the routed database
# ============================================================================

read_db $::env(INPUT)
set block [ord::get_db_block]

set handle [open $::env(SWAPS)]
set count 0
foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} {
        continue
    }
    # Instance names keep their backslashes, which a list read would drop.
    lassign [regexp -all -inline {\S+} $line] name master_name
    set inst   [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_apply: no instance $name or master $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $handle
puts "eco_apply: $count threshold swaps"

write_db $::env(OUTPUT)
