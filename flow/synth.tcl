# ============================================================================
# synth.tcl : flat Yosys synthesis onto ASAP7 at SS
# ============================================================================

yosys -import

set libs       $::env(SYNTH_LIBS)
set macro_libs $::env(MACRO_LIBS)
set dont_use   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ============================================================================
# Read
# ============================================================================
foreach lib [concat $libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set parameters {}
if {$::env(LANES) ne ""} {
    lappend parameters -G LANES=$::env(LANES)
}
read_slang --top $::env(TOP) {*}$parameters --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(TOP)

# Mark every register output wire. Flattening leaves several names on one
# net, and without the mark a flop would later be named after another
# alias (u_mbist.select_q came out as bist_sel).
yosys proc
setattr -set register_output 1 {t:$dff t:$adff %u %co1:+[Q] w:* %i}

# Registers named *_copy* are deliberate duplicates that drive one group of
# loads each. Keep them, or the merge pass folds them back into one flop.
setattr -set keep 1 {*}{w:*_copy* %ci1:+[Q] t:$dff t:$adff t:$aldff %u %u %i}

# ============================================================================
# Generic synthesis
# ============================================================================
# Booth multipliers and Kogge-Stone carry chains in place of the stock adder
# map, and no ABC pass inside synth: the one mapping run below sees the clock.
synth -flatten -top $::env(TOP) -noabc -booth \
    -extra-map [file dirname [info script]]/lcu_map.v \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Registers take their wire's name now, before a purge drops the marked alias.
yosys rename -wire
opt -purge

# ============================================================================
# Constants in the carry units
# ============================================================================
# An adder with a constant operand (an increment, a negation, a comparison
# with a constant, zero-extended bits) leaves constant inputs on the library
# cells of lcu_map.v, which opt and ABC cannot see through. The fold map
# removes them one level at a time, so it runs until the cell counts settle.
# The opt ahead of the first count puts every new constant on a cell pin.
proc fold_constants {} {
    set fold_map   [file dirname [info script]]/const_fold_map.v
    set fold_cells {t:AO21x1_ASAP7_75t_L t:AND2x2_ASAP7_75t_L t:OR2x2_ASAP7_75t_L}
    set counts     {}
    opt
    for {set pass 0} {$pass < 20} {incr pass} {
        set previous $counts
        set counts {}
        foreach type $fold_cells {
            lappend counts [lindex [tee -q -s result.string select -count $type] 0]
        }
        if {$counts eq $previous} {
            log "constant folding settled after $pass passes: $counts"
            return
        }
        techmap -map $fold_map
        opt
    }
    error "constant folding of the carry units did not settle in $pass passes"
}
fold_constants

# Bit 1 of the carry-save squares in the Doppler correlators and the ICI
# canceller is always zero. Only a SAT check sees it, and without one ABC
# leaves those registers with a tied D input. The register copies are left
# out so that none is merged. The registers behind them then fold as well.
opt_dff -sat {t:$_*DFF*} a:keep %d
fold_constants

# ============================================================================
# Clock gates and flops
# ============================================================================
# Enable registers get a gate each. A register whose synchronous reset
# overrides its enable is left ungated. SE is tied low here and moved onto
# test_mode by the scan stage, so that scan shift reaches every gated flop.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use_args
opt

# ============================================================================
# Logic mapping
# ============================================================================
set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
set constraints_file $::env(BUILD_DIR)/abc.constr
set handle [open $constraints_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

setundef -zero
# The platform's speed script, with a delay target on every mapping pass.
# &nf recovers area on each path up to the target or, where the netlist's
# slowest cone is slower, up to that cone. On the flat netlist it is the
# cone that binds, which is why the carry units are mapped by lcu_map.v
# before ABC runs.
set map_pass "&st;&syn2;&if,-g,-K,6;&synch2;&nf,{D}"
set abc_script "+&get,-n;&st;&dch;&nf,{D}"
for {set pass 0} {$pass < 5} {incr pass} {
    append abc_script ";$map_pass"
}
append abc_script ";&put;buffer,-c;topo;stime,-c;upsize,-c,{D};dnsize,-c,{D}"

abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints_file -D $::env(ABC_DELAY_PS)

# Logic is mapped over LVT and RVT together, because ABC segfaults on the
# merged library of a single ASAP7 Vt. Every RVT cell then takes its LVT twin
# of the same footprint, so synthesis gives LVT only and leaves RVT and SLVT
# to repair. The clock gates keep the RVT cell that the RTL names.
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
    if {[string match *_ASAP7_75t_R $cell] && $cell ne "ICGx1_ASAP7_75t_R"} {
        chtype -map $cell [string range $cell 0 end-1]L
    }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# ============================================================================
# Reports and netlist
# ============================================================================
tee -o $::env(BUILD_DIR)/synth_check.rpt check -assert -mapped
foreach lib $macro_libs {
    lappend liberty_args -liberty $lib
}
tee -o $::env(BUILD_DIR)/synth_stat.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD_DIR)/1_synth.v
