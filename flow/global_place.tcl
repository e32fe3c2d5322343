# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Synthesis buffers go, so that repair builds each tree from the placed
# loads. ABC's fanout ladders (20 BUFx2 in series on one enable) cost 2 ns.
remove_buffers

# The cells fill about a third of the area left by the macros. A moderate
# density keeps each unit together without packing the channels.
set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]

# Timing weights are set once, at 30% overflow. Each timing pass rebuffers
# every net, which took an hour at 100,000 cells, and repair follows anyway.
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven -keep_resize_below_overflow 0 \
        -timing_driven_net_reweight_overflow 30
}
global_placement {*}$options

# Buffers kept from the timing-driven passes need their supplies.
global_connect

write_db $::env(OUTPUT)
