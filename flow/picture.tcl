# ============================================================================
# picture.tcl : layout picture of the placed design
# ============================================================================

read_db $::env(INPUT)

# Cells and macros only. The grid and the routing layers would hide them.
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
        lappend hidden -display_option [list "Layers/[$layer getName]" false]
    }
}
save_image -resolution 0.25 {*}$hidden \
    $::env(OUTPUT)
