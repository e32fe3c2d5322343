# ============================================================================
# insertion.tcl : clock insertion by sink class at one corner
# ============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [string toupper $::env(CORNER)]
set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================
# One corner in the session, since a generated clock's latency mixes the
# corners when several are loaded.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Routed design
# ============================================================================
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Arrivals
# ============================================================================
# Min is the early arrival, max the late one, and the mean is taken over
# each sink's midpoint.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [$inst getName]/clk
    }
}
set sinks [all_registers -clock_pins]
foreach pin [get_pins $macro_pins] {
    lappend sinks $pin
}

set seen {}
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "insertion: $name has [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set class [expr {[lsearch -exact $macro_pins $name] >= 0 ? "macro" : "register"}]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set edge [expr {[regexp {^S?DFF?L} $cell] ? "fall" : "rise"}]
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
        error "insertion: $name has no arrival"
    }
    set key "$clock $class"
    dict lappend arrivals $key [list $early $late]
}

set handle [open $::env(OUTPUT) w]
foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    set low  [tcl::mathfunc::min {*}[lmap pair $values {lindex $pair 0}]]
    set high [tcl::mathfunc::max {*}[lmap pair $values {lindex $pair 1}]]
    set sum 0.0
    foreach pair $values {
        set sum [expr {$sum + ([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    }
    puts $handle [format "%-4s %-8s %-9s %6d %7.1f %7.1f %7.1f" $tag {*}$key [llength $values] \
        $low [expr {$sum / [llength $values]}] $high]
}
close $handle
