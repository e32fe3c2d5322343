# ============================================================================
# route_picture.tcl : layout picture of the routed design
# ============================================================================

read_db $::env(INPUT)

# The M8 and M9 mesh covers the die and would hide the routing below it.
save_image -resolution 0.2 \
    -display_option {{Layers/M8} false} \
    -display_option {{Layers/M9} false} \
    -display_option {{Layers/V8} false} \
    $::env(OUTPUT)
