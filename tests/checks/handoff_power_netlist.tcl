# ============================================================================
# handoff_power_netlist.tcl : netlist with supplies read back by OpenROAD
# ============================================================================

set top $::env(TOP)
set lef_dir $::env(PLATFORM_DIR)/lef

proc verdict {passed detail} {
    puts [format "check %-14s %s  %s" handoff_power_netlist [expr {$passed ? "PASS" : "FAIL"}] $detail]
    exit [expr {$passed ? 0 : 1}]
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $lef_dir/$macro.lef
}
puts "handoff-check: kit read"

# No timing is read here, and fill and tap cells have no Liberty anyway.
suppress_message ORD 2011

if {[catch {read_verilog $::env(NETLIST); link_design $top} message]} {
    verdict 0 "$::env(NETLIST) does not link: $message"
}

# ============================================================================
# Supply pins
# ============================================================================
# Every cell's supply pins must reach VDD or VSS, physical cells included.
set block [ord::get_db_block]
set instances 0
set floating {}
foreach inst [$block getInsts] {
    incr instances
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {$instances > 0 && ![llength $floating]}] \
    "[file tail $::env(NETLIST)]: $instances instances linked to the kit's LEF, [llength $floating] supply pins\
    off VDD and VSS[expr {[llength $floating] ? " ([lrange $floating 0 4])" : ""}]"
