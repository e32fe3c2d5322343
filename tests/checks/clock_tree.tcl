# ============================================================================
# clock_tree.tcl : clock insertion and skew at SS on a built tree
# ============================================================================

# ============================================================================
# Rules
# ============================================================================
set insertion_limit(clk)     350.0   ;# ps, clock port to sink pin
set insertion_limit(axi_clk) 420.0
set skew_limit               80.0    ;# ps, within one clock
set tree_fanout              64      ;# sink pins on one clock net, most that a built tree leaves

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set_thread_count $::env(THREADS)

proc verdict {passed detail} {
    puts [format "check %-14s %s  %s" clock_tree [expr {$passed ? "PASS" : "FAIL"}] $detail]
    exit [expr {$passed ? 0 : 1}]
}

# ============================================================================
# SS corner alone
# ============================================================================
# A generated clock's latency mixes corners when several are loaded, so only
# the slow libraries are read.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

if {![file exists $::env(INPUT)]} {
    verdict 0 "no database $::env(INPUT)"
}
read_db $::env(INPUT)
set block [ord::get_db_block]

# ============================================================================
# Tree
# ============================================================================
# Walk the clock network from the port through buffers, inverters and clock
# gates. Without a tree the port or one buffer drives thousands of pins.
set clock_cell {^(BUF|HB|INV|CKINV|ICG)}
set frontier [list [[$block findBTerm clk] getNet]]
set seen {}
set buffers 0
set widest 0
set widest_net ""
set routed 0
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp $clock_cell [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "ENA" && [[$iterm getMTerm] getName] ne "SE"} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        } else {
            incr sinks
        }
    }
    if {$sinks > $widest} {
        set widest $sinks
        set widest_net [$net getName]
    }
}
if {$buffers <= 1 || $widest > $tree_fanout} {
    verdict 0 "no built clock tree in $::env(INPUT): $buffers clock buffers, $widest sink pins on net $widest_net"
}

# ============================================================================
# Timing
# ============================================================================
# The SDC brings the 5% derates, so the late arrival is the insertion.
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# Extracted parasitics reach the timer only through a SPEF, so the
# extraction is written out and read back, and every clock net must be
# annotated by it.
if {$routed == [dict size $seen] && $routed > 0} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $::env(SPEF_OUT)
    write_spef $spef
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    foreach net [dict keys $seen] {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction == output"] 0]
        if {$driver ne "" && [string first [get_full_name $driver] $annotation] >= 0} {
            verdict 0 "clock net $net has no extracted parasitics"
        }
    }
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# Sinks are every register and macro clock pin. A falling-edge flop counts
# its fall arrival.
set sinks [all_registers -clock_pins]
set names {}
foreach pin $sinks {
    dict set names [get_full_name $pin] 1
}
set macro_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins -quiet [$inst getName]/clk]
        if {![llength $pin]} {
            verdict 0 "macro [$inst getName] has no clk pin"
        }
        if {![dict exists $names [get_full_name $pin]]} {
            lappend sinks $pin
        }
        incr macro_pins
    }
}

set unclocked 0
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        incr unclocked
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set edge [expr {[regexp {^S?DFF?L} $cell] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
        incr unclocked
        continue
    }
    if {![info exists latest($clock)] || $arrival > $latest($clock)} {
        set latest($clock) $arrival
        set latest_pin($clock) [get_full_name $pin]
    }
    if {![info exists earliest($clock)] || $arrival < $earliest($clock)} {
        set earliest($clock) $arrival
    }
    incr count($clock)
}

# ============================================================================
# Verdict
# ============================================================================
set problems {}
set figures {}
if {$unclocked} {
    lappend problems "$unclocked sink pins without one propagated clock"
}
foreach clock {clk axi_clk} {
    if {![info exists count($clock)]} {
        lappend problems "no sinks on $clock"
        continue
    }
    set skew [expr {$latest($clock) - $earliest($clock)}]
    lappend figures [format "%s %d sinks insertion %.1f ps (limit %.0f) skew %.1f ps" $clock $count($clock) \
        $latest($clock) $insertion_limit($clock) $skew]
    if {$latest($clock) > $insertion_limit($clock)} {
        lappend problems "$clock insertion $latest_pin($clock)"
    }
    if {$skew > $skew_limit} {
        lappend problems "$clock skew over $skew_limit ps"
    }
}
verdict [expr {![llength $problems]}] \
    "[join $figures {; }]; $macro_pins macro clock pins; SS, $parasitics[expr {[llength $problems] ? "; [join $problems {; }]" : ""}]"
