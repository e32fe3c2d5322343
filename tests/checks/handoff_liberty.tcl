# ============================================================================
# handoff_liberty.tcl : hand-off timing models read back by OpenROAD
# ============================================================================

set top $::env(TOP)

proc verdict {passed detail} {
    puts [format "check %-14s %s  %s" handoff_liberty [expr {$passed ? "PASS" : "FAIL"}] $detail]
    exit [expr {$passed ? 0 : 1}]
}

read_lef $::env(TECH_LEF)
puts "handoff-check: kit read"
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    verdict 0 "no macro $top in $::env(LEF)"
}
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
}

# ============================================================================
# Models
# ============================================================================
# Each model must have the LEF's signal pins and directions, the clock's
# insertion delay, and arcs from clk for the functional interfaces.
set libraries [split [string trim $::env(LIBERTY)]]
if {[llength $libraries] < 2} {
    verdict 0 "[llength $libraries] timing models found"
}
set problems {}
set summary {}
foreach library $libraries {
    set name [file tail $library]
    if {[catch {read_liberty $library} message]} {
        lappend problems "$name unreadable: $message"
        continue
    }
    set cell [lindex [get_lib_cells -quiet */$top] end]
    if {$cell eq "" || [get_name [$cell liberty_library]] ne [file rootname $name]} {
        lappend problems "$name has no cell $top"
        continue
    }
    set seen {}
    set missing {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set pin_name [get_name $pin]
        if {[$pin is_bus]} continue
        dict set seen $pin_name 1
        set direction [get_property $pin direction]
        if {![dict exists $pins $pin_name]} {
            lappend problems "$name: pin $pin_name not in the LEF"
        } elseif {[dict get $pins $pin_name] ne $direction} {
            lappend problems "$name: $pin_name is $direction, [dict get $pins $pin_name] in the LEF"
        }
    }
    dict for {pin_name -} $pins {
        if {![dict exists $seen $pin_name]} { lappend missing $pin_name }
    }
    if {[llength $missing]} {
        lappend problems "$name: [llength $missing] LEF pins missing ([lrange $missing 0 4])"
    }

    # Arcs by their type, read from the file
    set arcs {}
    set pin_name ""
    set handle [open $library]
    while {[gets $handle line] >= 0} {
        if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin_name]} {
            dict set arcs $pin_name {}
        } elseif {$pin_name ne "" && [regexp {timing_type : (\w+)} $line -> type]} {
            dict lappend arcs $pin_name $type
        } elseif {$line eq "    \}"} {
            set pin_name ""
        }
    }
    close $handle
    # AXI address bits 1:0 are never read and response bits 0 are constant,
    # so those have no arc.
    set bare {}
    set untimed {axi_awaddr[0] axi_awaddr[1] axi_araddr[0] axi_araddr[1] axi_bresp[0] axi_rresp[0]}
    set inputs [dict keys [dict filter $pins value input]]
    set outputs [dict keys [dict filter $pins value output]]
    foreach pattern {fft_* axi_*} {
        foreach pin_name [lsearch -all -inline $inputs $pattern] {
            if {$pin_name in $untimed || $pin_name eq "axi_rst_n"} continue
            if {![dict exists $arcs $pin_name] || "setup_rising" ni [dict get $arcs $pin_name]
                || "hold_rising" ni [dict get $arcs $pin_name]} {
                lappend bare $pin_name
            }
        }
    }
    foreach pattern {fft_* sinr_* rlm_* axi_*} {
        foreach pin_name [lsearch -all -inline $outputs $pattern] {
            if {$pin_name in $untimed} continue
            if {![dict exists $arcs $pin_name] || "rising_edge" ni [dict get $arcs $pin_name]} {
                lappend bare $pin_name
            }
        }
    }
    if {[llength $bare]} {
        lappend problems "$name: [llength $bare] interface pins without an arc from clk ([lrange $bare 0 4])"
    }
    if {![dict exists $arcs clk] || ![string match "*max_clock_tree_path*" [dict get $arcs clk]]} {
        lappend problems "$name: no insertion delay on clk"
    }
    set constrained [llength [lsearch -all [dict values $arcs] "*setup_rising*"]]
    set launched [llength [lsearch -all [dict values $arcs] "*rising_edge*"]]
    lappend summary "$name $constrained inputs and $launched outputs timed"
}
verdict [expr {![llength $problems]}] \
    "[join $summary {, }], pins compared with the LEF[expr {[llength $problems] ? "; [join [lrange $problems 0 5] {; }]" : ""}]"
