# ============================================================================
# handoff_netlist.tcl : hand-off netlist, SPEF and SDC read back by OpenSTA
# ============================================================================

set check $::env(CHECK)
set top $::env(TOP)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [string toupper $::env(CORNER)]

# spef_ss and spef_ff are one check on two files
regsub {_(ss|ff)$} $check {} kind

proc verdict {passed detail} {
    global check
    puts [format "check %-14s %s  %s" handoff_$check [expr {$passed ? "PASS" : "FAIL"}] $detail]
    exit [expr {$passed ? 0 : 1}]
}

# ============================================================================
# Libraries and netlist
# ============================================================================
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
puts "handoff-check: kit read"

if {[catch {read_verilog $::env(NETLIST); link_design $top} message]} {
    verdict 0 "$::env(NETLIST) does not link: $message"
}
set instances [llength [get_cells *]]
set nets [llength [get_nets *]]

# ============================================================================
# Netlist
# ============================================================================
# Every instance must find its cell, so a black box fails.
if {$kind eq "netlist"} {
    set unbound {}
    foreach cell [get_cells *] {
        if {[get_property $cell is_hierarchical] || [$cell liberty_cell] eq "NULL"} {
            lappend unbound [get_name $cell]
        }
    }
    verdict [expr {$instances > 0 && ![llength $unbound]}] \
        "[file tail $::env(NETLIST)]: $instances instances, $nets nets, [llength $unbound] without a kit cell\
        [expr {[llength $unbound] ? "([lrange $unbound 0 4])" : ""}]"
}

# ============================================================================
# Parasitics
# ============================================================================
# A driver may stay unannotated only when it reaches no load: an unread
# input or a clock tree's dummy load.
if {$kind eq "spef"} {
    read_spef $::env(SPEF)
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        verdict 0 "no annotation summary from report_parasitic_annotation"
    }
    set loaded {}
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        if {[llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            verdict 0 "unannotated driver $name not found in the netlist"
        }
        if {![llength $net] || $net eq "NULL"} continue
        set loads 0
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input"} { incr loads }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} { incr loads }
        }
        if {$loads} { lappend loaded $name }
    }
    verdict [expr {![llength $loaded] && $partial == 0}] \
        "[file tail $::env(SPEF)] on [file tail $::env(NETLIST)]: $nets nets, [llength $loaded] nets with loads\
        unannotated, [expr {$unannotated - [llength $loaded]}] unannotated drivers without a load, $partial partly annotated\
        [expr {[llength $loaded] ? "([lrange $loaded 0 4])" : ""}]"
}

# ============================================================================
# Constraints
# ============================================================================
# Every budgeted interface port must carry a delay in each mode. Warnings
# while reading are judged from the log.
if {$kind eq "sdc"} {
    set problems {}
    foreach sdc $::env(SDC) {
        puts "handoff-check: reading $sdc"
        if {[catch {read_sdc $sdc} message]} {
            lappend problems "[file tail $sdc]: $message"
            continue
        }
        set handle [open $sdc]
        set text [read $handle]
        close $handle
        set delayed {}
        foreach {- name} [regexp -all -inline {set_(?:input|output)_delay [^\n]*\[get_ports \{([^\}]+)\}\]} $text] {
            dict set delayed $name 1
        }
        set bare {}
        foreach port [get_ports {fft_* sinr_* rlm_* axi_*}] {
            if {![dict exists $delayed [get_name $port]]} { lappend bare [get_name $port] }
        }
        if {[llength $bare]} {
            lappend problems "[file tail $sdc]: [llength $bare] interface ports without a delay ([lrange $bare 0 4])"
        }
    }
    verdict [expr {![llength $problems]}] \
        "[llength $::env(SDC)] modes read on [file tail $::env(NETLIST)], every interface port with a budget\
        [expr {[llength $problems] ? "; [join $problems {; }]" : ""}]"
}
verdict 0 "unknown check $check"
