# ============================================================================
# flow.mk : flow stages from RTL to the placed database
# ============================================================================

FLOW_HOME         ?= /opt/orfs/flow
PLATFORM_DIR      := $(FLOW_HOME)/platforms/asap7
LIB_DIR           := $(PLATFORM_DIR)/lib/NLDM
OPENROAD          ?= openroad
YOSYS             ?= yosys

TOP               := ancud_ce
LANES             ?= 2
THREADS           ?= 8
CLOCK_PS          := 941
ABC_DELAY_PS      ?= 300
PLACE_DENSITY     ?= 0.60
GPL_TIMING_DRIVEN ?= 1
SIGNAL_LAYERS     := M2-M7
CLOCK_LAYERS      := M4-M7

RTL_DIR           ?= rtl
FLOW_DIR          ?= build/flow
CI_DIR            ?= build/flow-ci
LOG_DIR           := $(FLOW_DIR)/logs

RTL_FILES         := $(RTL_DIR)/ancud_ce_pkg.sv $(filter-out $(RTL_DIR)/ancud_ce_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SYNTH_LIBS        := $(foreach vt,LVT RVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS        := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib
FLOP_LIB          := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SDC_FILES         := constraints/func.sdc constraints/mbist.sdc constraints/scan.sdc constraints/ports.sdc

export FLOW_HOME PLATFORM_DIR THREADS TOP

# ============================================================================
# Signatures
# ============================================================================
# A stage depends on a digest of its inputs, rewritten only when their content
# or settings change, so a touched but unchanged file reruns nothing.
define sign
	@mkdir -p $(@D) $(LOG_DIR)
	@{ md5sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a tool into its log and show the tail on failure
define run
	@echo "flow: $(notdir $@)"
	@$(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================
$(FLOW_DIR)/synth.sig: $(RTL_FILES) flow/synth.tcl flow/lcu_map.v flow/const_fold_map.v FORCE
	$(call sign,LANES=$(LANES) ABC_DELAY_PS=$(ABC_DELAY_PS) $(SYNTH_LIBS) $(MACRO_LIBS))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.sig
	$(call run,env LANES=$(LANES) ABC_DELAY_PS=$(ABC_DELAY_PS) BUILD_DIR=$(FLOW_DIR) \
	    RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	    FLOP_LIB=$(FLOP_LIB) $(YOSYS) -q -l $(LOG_DIR)/1_synth.yosys.log -c flow/synth.tcl,1_synth)

# ============================================================================
# Floorplan, grid and scan
# ============================================================================
$(FLOW_DIR)/floorplan.sig: flow/floorplan.py FORCE
	$(call sign)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/floorplan.sig
	$(call run,env NETLIST=$< OUTPUT=$@ $(OPENROAD) -python -exit flow/floorplan.py,2_floorplan)

$(FLOW_DIR)/pdn.sig: flow/pdn.tcl FORCE
	$(call sign)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/pdn.sig
	$(call run,env INPUT=$< OUTPUT=$@ $(OPENROAD) -no_splash -exit flow/pdn.tcl,3_pdn)

$(FLOW_DIR)/scan.sig: flow/scan.py FORCE
	$(call sign)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/scan.sig
	$(call run,env INPUT=$< OUTPUT=$@ $(OPENROAD) -python -exit flow/scan.py,4_scan)

# ============================================================================
# Placement
# ============================================================================
$(FLOW_DIR)/global_place.sig: flow/global_place.tcl flow/setup.tcl $(SDC_FILES) FORCE
	$(call sign,PLACE_DENSITY=$(PLACE_DENSITY) GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(FLOW_DIR)/5_global_place.odb: $(FLOW_DIR)/4_scan.odb $(FLOW_DIR)/global_place.sig
	$(call run,env INPUT=$< OUTPUT=$@ SDC=constraints/func.sdc PLACE_DENSITY=$(PLACE_DENSITY) \
	    GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	    $(OPENROAD) -no_splash -exit flow/global_place.tcl,5_global_place)

$(FLOW_DIR)/stitch.sig: flow/stitch.py FORCE
	$(call sign)

$(FLOW_DIR)/6_stitch.odb: $(FLOW_DIR)/5_global_place.odb $(FLOW_DIR)/stitch.sig
	$(call run,env INPUT=$< OUTPUT=$@ $(OPENROAD) -python -exit flow/stitch.py,6_stitch)

$(FLOW_DIR)/place.sig: flow/place.tcl flow/setup.tcl $(SDC_FILES) FORCE
	$(call sign,$(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(FLOW_DIR)/7_place.odb: $(FLOW_DIR)/6_stitch.odb $(FLOW_DIR)/place.sig
	$(call run,env INPUT=$< OUTPUT=$@ SDC=constraints/func.sdc \
	    SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	    $(OPENROAD) -no_splash -exit flow/place.tcl,7_place)

# ============================================================================
# Clock tree
# ============================================================================
# Setup repair after the tree is bounded by passes, hold repair keeps a
# margin at both corners, a wider one on the global routes. The trunk of the
# tree routes on M6 and M7.
SETUP_PASSES      ?= 10
MAX_WIRE_UM       ?= 100

# Margins for the estimate error alone, from run F's estimates against its
# extraction (runs/estimates.rst). The hold uncertainty is in the SDC.
# After the tree, hold is repaired to zero on the placement estimate: the
# global routes repair it again with their own margin, and a second margin
# there only adds buffers that the better estimate would not need (run M:
# 3,223 buffers at the tree with 12 ps, the 99th percentile of the
# placement estimate's error).
HOLD_MARGIN       ?= 0
# Global routes: 99th percentile of the hold error, 12.2 ps. The 99.9th
# percentile (26.8 ps) put a buffer on nearly every scan shift hop, whose
# slack is about 20 ps at zero skew. The few endpoints in the tail that
# extraction finds short after routing are left to the ECO stage.
GRT_HOLD_MARGIN   ?= 12
# Global routes: 99th percentile of load slew, 1.265 times the estimate
GRT_SLEW_MARGIN   ?= 21
# Global routes: 99th percentile of wire cap, 1.361 times the estimate
GRT_CAP_MARGIN    ?= 27
TRUNK_LAYERS      := M6-M7
REPORT_DIR        := $(FLOW_DIR)/reports
PYTHON            ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

$(FLOW_DIR)/cts.sig: flow/cts.tcl flow/cts_repair.tcl flow/setup.tcl $(SDC_FILES) FORCE
	$(call sign,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) SETUP_PASSES=$(SETUP_PASSES) HOLD_MARGIN=$(HOLD_MARGIN))

$(FLOW_DIR)/8_0_tree.odb: $(FLOW_DIR)/7_place.odb $(FLOW_DIR)/cts.sig
	$(call run,env INPUT=$< OUTPUT=$@ SDC=constraints/func.sdc \
	    SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	    $(OPENROAD) -no_splash -exit flow/cts.tcl,8_0_tree)

$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/8_0_tree.odb $(FLOW_DIR)/cts.sig
	$(call run,env INPUT=$< OUTPUT=$@ SDC=constraints/func.sdc \
	    SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	    SETUP_PASSES=$(SETUP_PASSES) HOLD_MARGIN=$(HOLD_MARGIN) \
	    $(OPENROAD) -no_splash -exit flow/cts_repair.tcl,8_cts)

# Test modes, whose switching nets and paths mission mode leaves out
$(FLOW_DIR)/mode_repair.sig: flow/mode_repair.tcl flow/setup.tcl $(SDC_FILES) FORCE
	$(call sign,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) SETUP_PASSES=$(SETUP_PASSES) HOLD_MARGIN=$(HOLD_MARGIN))

$(FLOW_DIR)/8_1_mbist.odb: $(FLOW_DIR)/8_cts.odb $(FLOW_DIR)/mode_repair.sig
	$(call run,env INPUT=$< OUTPUT=$@ SDC=constraints/mbist.sdc \
	    SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	    SETUP_PASSES=$(SETUP_PASSES) HOLD_MARGIN=$(HOLD_MARGIN) \
	    $(OPENROAD) -no_splash -exit flow/mode_repair.tcl,8_1_mbist)

$(FLOW_DIR)/8_2_scan.odb: $(FLOW_DIR)/8_1_mbist.odb $(FLOW_DIR)/mode_repair.sig
	$(call run,env INPUT=$< OUTPUT=$@ SDC=constraints/scan.sdc \
	    SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	    SETUP_PASSES=$(SETUP_PASSES) HOLD_MARGIN=$(HOLD_MARGIN) \
	    $(OPENROAD) -no_splash -exit flow/mode_repair.tcl,8_2_scan)

# ============================================================================
# Routing
# ============================================================================
$(FLOW_DIR)/grt.sig: flow/global_route.tcl flow/setup.tcl $(SDC_FILES) FORCE
	$(call sign,$(SIGNAL_LAYERS) $(TRUNK_LAYERS) SETUP_PASSES=$(SETUP_PASSES) HOLD_MARGIN=$(GRT_HOLD_MARGIN) MAX_WIRE_UM=$(MAX_WIRE_UM) \
	    SLEW_MARGIN=$(GRT_SLEW_MARGIN) CAP_MARGIN=$(GRT_CAP_MARGIN))

$(FLOW_DIR)/9_grt.odb: $(FLOW_DIR)/8_2_scan.odb $(FLOW_DIR)/grt.sig
	@mkdir -p $(REPORT_DIR)
	$(call run,env INPUT=$< OUTPUT=$@ SDC=constraints/func.sdc REPORT_DIR=$(REPORT_DIR) \
	    SIGNAL_LAYERS=$(SIGNAL_LAYERS) TRUNK_LAYERS=$(TRUNK_LAYERS) SETUP_PASSES=$(SETUP_PASSES) \
	    HOLD_MARGIN=$(GRT_HOLD_MARGIN) MAX_WIRE_UM=$(MAX_WIRE_UM) \
	    SLEW_MARGIN=$(GRT_SLEW_MARGIN) CAP_MARGIN=$(GRT_CAP_MARGIN) \
	    QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/global_route.tcl,9_grt)

# Test modes on the global routes, each in a session of its own
$(FLOW_DIR)/grt_mode.sig: flow/grt_mode.tcl flow/setup.tcl $(SDC_FILES) FORCE
	$(call sign,$(SIGNAL_LAYERS) $(TRUNK_LAYERS) SETUP_PASSES=$(SETUP_PASSES) HOLD_MARGIN=$(GRT_HOLD_MARGIN) MAX_WIRE_UM=$(MAX_WIRE_UM) \
	    SLEW_MARGIN=$(GRT_SLEW_MARGIN) CAP_MARGIN=$(GRT_CAP_MARGIN))

$(FLOW_DIR)/9_1_grt_mbist.odb: $(FLOW_DIR)/9_grt.odb $(FLOW_DIR)/grt_mode.sig
	$(call run,env INPUT=$< OUTPUT=$@ MODE=mbist SDC=constraints/mbist.sdc REPORT_DIR=$(REPORT_DIR) \
	    SIGNAL_LAYERS=$(SIGNAL_LAYERS) TRUNK_LAYERS=$(TRUNK_LAYERS) SETUP_PASSES=$(SETUP_PASSES) \
	    HOLD_MARGIN=$(GRT_HOLD_MARGIN) MAX_WIRE_UM=$(MAX_WIRE_UM) \
	    SLEW_MARGIN=$(GRT_SLEW_MARGIN) CAP_MARGIN=$(GRT_CAP_MARGIN) \
	    $(OPENROAD) -no_splash -exit flow/grt_mode.tcl,9_1_grt_mbist)

$(FLOW_DIR)/9_2_grt_scan.odb: $(FLOW_DIR)/9_1_grt_mbist.odb $(FLOW_DIR)/grt_mode.sig
	$(call run,env INPUT=$< OUTPUT=$@ MODE=scan SDC=constraints/scan.sdc REPORT_DIR=$(REPORT_DIR) \
	    SIGNAL_LAYERS=$(SIGNAL_LAYERS) TRUNK_LAYERS=$(TRUNK_LAYERS) SETUP_PASSES=$(SETUP_PASSES) \
	    HOLD_MARGIN=$(GRT_HOLD_MARGIN) MAX_WIRE_UM=$(MAX_WIRE_UM) \
	    SLEW_MARGIN=$(GRT_SLEW_MARGIN) CAP_MARGIN=$(GRT_CAP_MARGIN) \
	    $(OPENROAD) -no_splash -exit flow/grt_mode.tcl,9_2_grt_scan)

$(FLOW_DIR)/drt.sig: flow/detail_route.tcl flow/setup.tcl $(SDC_FILES) FORCE
	$(call sign)

$(FLOW_DIR)/10_route.odb: $(FLOW_DIR)/9_2_grt_scan.odb $(FLOW_DIR)/drt.sig
	$(call run,env INPUT=$< OUTPUT=$@ REPORT_DIR=$(REPORT_DIR) \
	    $(OPENROAD) -no_splash -exit flow/detail_route.tcl,10_route)

# ============================================================================
# Engineering change on the routed database
# ============================================================================
# Each mode's session lists threshold swaps and hold buffers from the
# extracted routed database. The swaps need no new routing. The buffers are
# inserted last, with only their own nets routed. The thread count is pinned
# because detailed routing depends on it.
ECO_THREADS       := 4
# Setup slack that the swaps aim for at SS, in ps
ECO_SETUP_TARGET  ?= 5

$(FLOW_DIR)/eco.sig: flow/eco.tcl flow/eco_apply.tcl flow/setup.tcl $(SDC_FILES) FORCE
	$(call sign,THREADS=$(ECO_THREADS) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET))

# One session a mode, the test modes first: each keeps its own mode's floors,
# and mission mode, swapped last, is the one with the least setup to spare.
$(FLOW_DIR)/10_0_eco_mbist.odb: $(FLOW_DIR)/10_route.odb $(FLOW_DIR)/eco.sig
	@mkdir -p $(REPORT_DIR)
	$(call run,env INPUT=$< OUTPUT=$@ MODE=mbist SDC=constraints/mbist.sdc REPORT_DIR=$(REPORT_DIR) \
	    THREADS=$(ECO_THREADS) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) SWAPS=$@.swaps BUFFERS=$@.buffers $(OPENROAD) -no_splash -exit flow/eco.tcl,10_0_eco_mbist)
	@grep "^eco:" $(LOG_DIR)/10_0_eco_mbist.log
	$(call run,env INPUT=$< OUTPUT=$@ SWAPS=$@.swaps $(OPENROAD) -no_splash -exit flow/eco_apply.tcl,10_0_eco_mbist_apply)

$(FLOW_DIR)/10_1_eco_scan.odb: $(FLOW_DIR)/10_0_eco_mbist.odb $(FLOW_DIR)/eco.sig
	$(call run,env INPUT=$< OUTPUT=$@ MODE=scan SDC=constraints/scan.sdc REPORT_DIR=$(REPORT_DIR) \
	    THREADS=$(ECO_THREADS) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) SWAPS=$@.swaps BUFFERS=$@.buffers $(OPENROAD) -no_splash -exit flow/eco.tcl,10_1_eco_scan)
	@grep "^eco:" $(LOG_DIR)/10_1_eco_scan.log
	$(call run,env INPUT=$< OUTPUT=$@ SWAPS=$@.swaps $(OPENROAD) -no_splash -exit flow/eco_apply.tcl,10_1_eco_scan_apply)

$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/10_1_eco_scan.odb $(FLOW_DIR)/eco.sig
	$(call run,env INPUT=$< OUTPUT=$@ MODE=func SDC=constraints/func.sdc REPORT_DIR=$(REPORT_DIR) \
	    THREADS=$(ECO_THREADS) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) SWAPS=$@.swaps BUFFERS=$@.buffers $(OPENROAD) -no_splash -exit flow/eco.tcl,10_eco)
	@grep "^eco:" $(LOG_DIR)/10_eco.log
	$(call run,env INPUT=$< OUTPUT=$@ SWAPS=$@.swaps $(OPENROAD) -no_splash -exit flow/eco_apply.tcl,10_eco_apply)

# mbist setup repaired on the extracted wires and the hold buffers listed by
# the three sessions inserted, then the design routed again from new global
# routes. The thread count is pinned, as detailed routing depends on it.
ECO_ROUTE_THREADS      := 10
# mbist setup margin of the repair, in ps, for the change of the wires
ECO_ROUTE_SETUP_MARGIN := 15

$(FLOW_DIR)/eco_route.sig: flow/eco_route.tcl flow/setup.tcl $(SDC_FILES) FORCE
	$(call sign,THREADS=$(ECO_ROUTE_THREADS) SETUP_MARGIN=$(ECO_ROUTE_SETUP_MARGIN))

$(FLOW_DIR)/10_3_eco_route.odb: $(FLOW_DIR)/10_eco.odb $(FLOW_DIR)/eco_route.sig
	$(call run,env INPUT=$< OUTPUT=$@ REPORT_DIR=$(REPORT_DIR) THREADS=$(ECO_ROUTE_THREADS) \
	    SETUP_MARGIN=$(ECO_ROUTE_SETUP_MARGIN) \
	    BUFFER_LISTS="$(FLOW_DIR)/10_0_eco_mbist.odb.buffers $(FLOW_DIR)/10_1_eco_scan.odb.buffers $(FLOW_DIR)/10_eco.odb.buffers" \
	    $(OPENROAD) -no_splash -exit flow/eco_route.tcl,10_3_eco_route)

# A second round of the sessions on the new routes, whose threshold swaps
# need no routing. The full route of the ECO's stage also routes the clock
# again, which moved hold at FF by a few ps at new endpoints in run O. The
# buffers this round plans are listed in its logs and not inserted.
$(FLOW_DIR)/10_4_0_hold_mbist.odb: $(FLOW_DIR)/10_3_eco_route.odb $(FLOW_DIR)/eco.sig
	@mkdir -p $(REPORT_DIR)/hold
	$(call run,env INPUT=$< OUTPUT=$@ MODE=mbist SDC=constraints/mbist.sdc REPORT_DIR=$(REPORT_DIR)/hold \
	    THREADS=$(ECO_THREADS) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) SWAPS=$@.swaps BUFFERS=$@.buffers $(OPENROAD) -no_splash -exit flow/eco.tcl,10_4_0_hold_mbist)
	@grep "^eco:" $(LOG_DIR)/10_4_0_hold_mbist.log
	$(call run,env INPUT=$< OUTPUT=$@ SWAPS=$@.swaps $(OPENROAD) -no_splash -exit flow/eco_apply.tcl,10_4_0_hold_mbist_apply)

$(FLOW_DIR)/10_4_1_hold_scan.odb: $(FLOW_DIR)/10_4_0_hold_mbist.odb $(FLOW_DIR)/eco.sig
	$(call run,env INPUT=$< OUTPUT=$@ MODE=scan SDC=constraints/scan.sdc REPORT_DIR=$(REPORT_DIR)/hold \
	    THREADS=$(ECO_THREADS) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) SWAPS=$@.swaps BUFFERS=$@.buffers $(OPENROAD) -no_splash -exit flow/eco.tcl,10_4_1_hold_scan)
	@grep "^eco:" $(LOG_DIR)/10_4_1_hold_scan.log
	$(call run,env INPUT=$< OUTPUT=$@ SWAPS=$@.swaps $(OPENROAD) -no_splash -exit flow/eco_apply.tcl,10_4_1_hold_scan_apply)

$(FLOW_DIR)/10_4_hold.odb: $(FLOW_DIR)/10_4_1_hold_scan.odb $(FLOW_DIR)/eco.sig
	$(call run,env INPUT=$< OUTPUT=$@ MODE=func SDC=constraints/func.sdc REPORT_DIR=$(REPORT_DIR)/hold \
	    THREADS=$(ECO_THREADS) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) SWAPS=$@.swaps BUFFERS=$@.buffers $(OPENROAD) -no_splash -exit flow/eco.tcl,10_4_hold)
	@grep "^eco:" $(LOG_DIR)/10_4_hold.log
	$(call run,env INPUT=$< OUTPUT=$@ SWAPS=$@.swaps $(OPENROAD) -no_splash -exit flow/eco_apply.tcl,10_4_hold_apply)

# The second round's hold buffers, routed incrementally
$(FLOW_DIR)/eco_hold_route.sig: flow/eco_hold_route.tcl flow/eco_hold_pins.txt flow/setup.tcl FORCE
	$(call sign,THREADS=$(ECO_ROUTE_THREADS))

# A try that stops on a pin without an access point (DRT-1231) is run again
# with that pin's net routed anew too; any other failure ends the stage. The
# pins found by earlier runs are in flow/eco_hold_pins.txt.
# $(call hold_route,stage,report folder,buffer lists,split lists)
define hold_route
	@echo "flow: $(notdir $@)"
	@pins="$$(grep -v '^#' flow/eco_hold_pins.txt)"; for try in 1 2 3 4; do \
	    log=$(LOG_DIR)/$(1)_$$try.log; \
	    if env INPUT=$< OUTPUT=$@ REPORT_DIR=$(2) THREADS=$(ECO_ROUTE_THREADS) RETRY_PINS="$$pins" \
	        BUFFER_LISTS="$(3)" SPLITS="$(4)" \
	        $(OPENROAD) -no_splash -exit flow/eco_hold_route.tcl > $$log 2>&1; then \
	        cp $$log $(LOG_DIR)/$(1).log; exit 0; \
	    fi; \
	    pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
	    if [ -z "$$pin" ]; then tail -30 $$log; exit 1; fi; \
	    echo "flow: $(1) try $$try stopped on $$pin without an access point"; \
	    pins="$$pins $$pin"; \
	done; tail -30 $$log; exit 1
endef

$(FLOW_DIR)/10_5_hold_route.odb: $(FLOW_DIR)/10_4_hold.odb $(FLOW_DIR)/eco_hold_route.sig
	$(call hold_route,10_5_hold_route,$(REPORT_DIR)/hold,$(FLOW_DIR)/10_4_0_hold_mbist.odb.buffers $(FLOW_DIR)/10_4_1_hold_scan.odb.buffers $(FLOW_DIR)/10_4_hold.odb.buffers,)

# ============================================================================
# Last ECO round, timed as sign-off reads the block
# ============================================================================
# Sign-off found three misses on run O's final database that the earlier
# sessions could not see: the clock slew at TT, which they do not time;
# scan_en hold into registers behind the 476 clock gates that
# open_clock_gates in flow/setup.tcl leaves closed; and the slew of nets
# that the ECO's full route led long ways on M2 and M3. A TT session swaps
# clock gates to a faster threshold, three mode sessions plan hold and slew
# buffers with every gate open and the SDC read after the parasitics, and
# the buffers are routed incrementally. The gate fix stays out of
# flow/setup.tcl, whose change would start every stage from placement again.
# Clock slew aimed for at TT, in ps, against sign-off's 60 ps
CLOCK_SLEW_TARGET ?= 57
# Load slew aimed for at SS, in ps, against sign-off's 320 ps
FINAL_SLEW_TARGET ?= 300

$(FLOW_DIR)/eco_clock_gates.sig: flow/eco_clock_gates.tcl flow/eco_apply.tcl constraints/func.sdc constraints/ports.sdc FORCE
	$(call sign,THREADS=$(ECO_THREADS) CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET))

$(FLOW_DIR)/10_6_gates.odb: $(FLOW_DIR)/10_5_hold_route.odb $(FLOW_DIR)/eco_clock_gates.sig
	@mkdir -p $(REPORT_DIR)/final
	$(call run,env INPUT=$< SDC=constraints/func.sdc REPORT_DIR=$(REPORT_DIR)/final THREADS=$(ECO_THREADS) \
	    CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) SWAPS=$@.swaps $(OPENROAD) -no_splash -exit flow/eco_clock_gates.tcl,10_6_gates)
	@grep "^eco_clock_gates:" $(LOG_DIR)/10_6_gates.log
	$(call run,env INPUT=$< OUTPUT=$@ SWAPS=$@.swaps $(OPENROAD) -no_splash -exit flow/eco_apply.tcl,10_6_gates_apply)

$(FLOW_DIR)/eco_final.sig: flow/eco_final.tcl flow/setup.tcl $(SDC_FILES) FORCE
	$(call sign,THREADS=$(ECO_THREADS) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) SLEW_TARGET=$(FINAL_SLEW_TARGET))

# Hold buffers (.buffers) and slew buffers (.splits) planned in each mode
$(FLOW_DIR)/10_6_final_%.buffers: $(FLOW_DIR)/10_6_gates.odb $(FLOW_DIR)/eco_final.sig
	$(call run,env INPUT=$< MODE=$* SDC=constraints/$*.sdc REPORT_DIR=$(REPORT_DIR)/final THREADS=$(ECO_THREADS) \
	    ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) SLEW_TARGET=$(FINAL_SLEW_TARGET) \
	    BUFFERS=$@.new SPLITS=$(basename $@).splits $(OPENROAD) -no_splash -exit flow/eco_final.tcl,10_6_final_$*)
	@grep "^eco_final:" $(LOG_DIR)/10_6_final_$*.log
	@mv $@.new $@

FINAL_PLANS := $(foreach mode,func mbist scan,$(FLOW_DIR)/10_6_final_$(mode).buffers)

$(FLOW_DIR)/10_7_final_route.odb: $(FLOW_DIR)/10_6_gates.odb $(FINAL_PLANS) $(FLOW_DIR)/eco_hold_route.sig
	$(call hold_route,10_7_final_route,$(REPORT_DIR)/final,$(FINAL_PLANS),$(FINAL_PLANS:.buffers=.splits))

# The trunk rule of flow/cts.tcl spaces M6 and M7 trunk wires 0.064 um from
# their neighbours, below the LEF's 0.072 um beside a wire that wide, and
# the incremental routes above kept the rule's spacing (run Q: 19 markers
# in sign-off's routing check). The rule is raised to the LEF's spacing and
# the nets found too close to a trunk are routed again, beside keep-out
# strips that the router cannot cross, since it ignores the raised rule.
$(FLOW_DIR)/eco_trunk_spacing.sig: flow/eco_trunk_spacing.tcl flow/setup.tcl FORCE
	$(call sign,THREADS=$(ECO_ROUTE_THREADS))

$(FLOW_DIR)/10_7_1_trunk_spacing.odb: $(FLOW_DIR)/10_7_final_route.odb $(FLOW_DIR)/eco_trunk_spacing.sig
	$(call run,env INPUT=$< OUTPUT=$@ REPORT_DIR=$(REPORT_DIR)/final THREADS=$(ECO_ROUTE_THREADS) \
	    $(OPENROAD) -no_splash -exit flow/eco_trunk_spacing.tcl,10_7_1_trunk_spacing)
	@grep "^eco_trunk_spacing: .*pairs closer\|^eco_trunk_spacing: wires of\|^eco_trunk_spacing: routing\|^eco_trunk_spacing: .*strips" $(LOG_DIR)/10_7_1_trunk_spacing.log | cut -c1-300

# The incremental route moves hold by a few ps where it routes the clock
# nets beside the new buffers again (run P: -3.4 ps at FF in func after it).
# Threshold swaps, which keep every wire, bring those endpoints back to the
# hold target, one session a mode, mbist first, where setup is tightest.
$(FLOW_DIR)/eco_hold_swaps.sig: flow/eco_hold_swaps.tcl flow/eco_apply.tcl flow/setup.tcl $(SDC_FILES) FORCE
	$(call sign,THREADS=$(ECO_THREADS) ECO_SETUP_TARGET=$(ECO_SETUP_TARGET))

define hold_swaps
	$(call run,env INPUT=$< MODE=$(1) SDC=constraints/$(1).sdc REPORT_DIR=$(REPORT_DIR)/final THREADS=$(ECO_THREADS) \
	    ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) SWAPS=$@.swaps $(OPENROAD) -no_splash -exit flow/eco_hold_swaps.tcl,$(basename $(notdir $@)))
	@grep "^eco_hold_swaps:" $(LOG_DIR)/$(basename $(notdir $@)).log
	$(call run,env INPUT=$< OUTPUT=$@ SWAPS=$@.swaps $(OPENROAD) -no_splash -exit flow/eco_apply.tcl,$(basename $(notdir $@))_apply)
endef

$(FLOW_DIR)/10_8_0_swaps_mbist.odb: $(FLOW_DIR)/10_7_1_trunk_spacing.odb $(FLOW_DIR)/eco_hold_swaps.sig
	$(call hold_swaps,mbist)

$(FLOW_DIR)/10_8_1_swaps_func.odb: $(FLOW_DIR)/10_8_0_swaps_mbist.odb $(FLOW_DIR)/eco_hold_swaps.sig
	$(call hold_swaps,func)

$(FLOW_DIR)/10_8_swaps.odb: $(FLOW_DIR)/10_8_1_swaps_func.odb $(FLOW_DIR)/eco_hold_swaps.sig
	$(call hold_swaps,scan)

# ============================================================================
# Final database, GDS and reports
# ============================================================================
$(FLOW_DIR)/finish.sig: flow/finish.tcl FORCE
	$(call sign)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/10_8_swaps.odb $(FLOW_DIR)/finish.sig
	$(call run,env INPUT=$< OUTPUT=$@ DEF=$(FLOW_DIR)/final.def NETLIST=$(FLOW_DIR)/final.v \
	    $(OPENROAD) -no_splash -exit flow/finish.tcl,11_final)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	$(call run,env DEF=$< OUTPUT=$@ $(PYTHON) flow/gds.py,12_gds)

$(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb flow/extract.tcl
	$(call run,env INPUT=$< OUTPUT=$@ $(OPENROAD) -no_splash -exit flow/extract.tcl,13_extract)

$(FLOW_DIR)/final_%.rpt: $(FLOW_DIR)/final.spef $(FLOW_DIR)/final.odb flow/final_report.tcl flow/setup.tcl $(SDC_FILES)
	$(call run,env INPUT=$(FLOW_DIR)/final.odb SPEF=$< MODE=$* SDC=constraints/$*.sdc REPORT=$@ \
	    $(OPENROAD) -no_splash -exit flow/final_report.tcl,final_report_$*)
	@cat $@

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/route_picture.tcl
	$(call run,env INPUT=$< OUTPUT=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/route_picture.tcl,final_picture)

FINAL_REPORTS     := $(foreach mode,func mbist scan,$(FLOW_DIR)/final_$(mode).rpt)

# Bump feed points for the drop analysis, from the grid's M9 straps
signoff/ancud_ce.bumps.toml: $(FLOW_DIR)/3_pdn.odb flow/bumps.py
	$(call run,env INPUT=$< OUTPUT=$@ $(OPENROAD) -python -exit flow/bumps.py,bumps)
	@grep "^bumps" $(LOG_DIR)/bumps.log

.PHONY: cts grt drt eco route final gds final-report layout bumps
cts:          $(FLOW_DIR)/8_2_scan.odb
grt:          $(FLOW_DIR)/9_grt.odb
drt:          $(FLOW_DIR)/10_route.odb
eco:          $(FLOW_DIR)/10_8_swaps.odb
route:        grt drt
final:        $(FLOW_DIR)/final.odb
gds:          $(FLOW_DIR)/final.gds
final-report: $(FINAL_REPORTS) $(FLOW_DIR)/final.png
layout:       gds final-report
bumps:        signoff/ancud_ce.bumps.toml

# ============================================================================
# Reports
# ============================================================================
$(FLOW_DIR)/timing.rpt: $(FLOW_DIR)/7_place.odb flow/report.tcl flow/setup.tcl $(SDC_FILES)
	$(call run,env INPUT=$< REPORT=$@ SDC=constraints/func.sdc \
	    $(OPENROAD) -no_splash -exit flow/report.tcl,report)
	@cat $@

$(FLOW_DIR)/place.png: $(FLOW_DIR)/7_place.odb flow/picture.tcl
	$(call run,env INPUT=$< OUTPUT=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl,picture)

# History read paths at SS and FF, and the spread of each read net's loads
$(FLOW_DIR)/read.rpt: $(FLOW_DIR)/7_place.odb flow/read_report.tcl flow/setup.tcl $(SDC_FILES)
	$(call run,env INPUT=$< REPORT=$@ SDC=constraints/func.sdc \
	    $(OPENROAD) -no_splash -exit flow/read_report.tcl,read_report)
	@cat $@

# Floorplan and scan rules on the placed design
.PHONY: check-place
check-place: $(FLOW_DIR)/7_place.odb
	@env INPUT=$< SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	    $(OPENROAD) -python -exit flow/check_floorplan.py > $(LOG_DIR)/check_place.log 2>&1; \
	status=$$?; grep "^check" $(LOG_DIR)/check_place.log; exit $$status

# ============================================================================
# CI
# ============================================================================
# Synthesis through global placement in a folder of its own, then the
# constraint, macro and supply checks in every mode and the floorplan rules.
# Placement here is wirelength-driven to keep the run near 20 minutes.
.PHONY: ci-flow ci-checks
ci-flow:
	$(MAKE) FLOW_DIR=$(CI_DIR) GPL_TIMING_DRIVEN=0 ci-checks

ci-checks: $(FLOW_DIR)/6_stitch.odb
	@status=0; \
	for mode in func mbist scan; do \
	    env INPUT=$< MODE=$$mode SDC=constraints/$$mode.sdc LOG_DIR=$(LOG_DIR) $(OPENROAD) -no_splash -exit flow/ci_checks.tcl \
	        > $(LOG_DIR)/ci_$$mode.log 2>&1 || status=1; \
	    grep "^check" $(LOG_DIR)/ci_$$mode.log || { tail -20 $(LOG_DIR)/ci_$$mode.log; status=1; }; \
	done; \
	env INPUT=$< SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	    $(OPENROAD) -python -exit flow/check_floorplan.py > $(LOG_DIR)/check_floorplan.log 2>&1 || status=1; \
	grep "^check" $(LOG_DIR)/check_floorplan.log || { tail -20 $(LOG_DIR)/check_floorplan.log; status=1; }; \
	if [ $$status -ne 0 ]; then echo "ci-flow: FAIL"; else echo "ci-flow: pass"; fi; \
	exit $$status

# ============================================================================
# Aliases
# ============================================================================
.PHONY: synth floorplan pdn scan global-place stitch place report read-report picture clean-flow
synth:        $(FLOW_DIR)/1_synth.v
floorplan:    $(FLOW_DIR)/2_floorplan.odb
pdn:          $(FLOW_DIR)/3_pdn.odb
scan:         $(FLOW_DIR)/4_scan.odb
global-place: $(FLOW_DIR)/5_global_place.odb
stitch:       $(FLOW_DIR)/6_stitch.odb
place:        $(FLOW_DIR)/7_place.odb
report:       $(FLOW_DIR)/timing.rpt
read-report:  $(FLOW_DIR)/read.rpt
picture:      $(FLOW_DIR)/place.png

clean-flow:
	rm -rf $(FLOW_DIR)

# ============================================================================
# Unit timing
# ============================================================================
# make unit-timing UNIT=sinr synthesizes one unit alone and times it placed
# on a core of its own. The figure guides pipelining before a full run.
UNIT     ?= sinr
UNIT_DIR := build/unit/$(UNIT)

.PHONY: unit-timing
unit-timing:
	@mkdir -p $(UNIT_DIR)
	env TOP=$(UNIT) LANES= ABC_DELAY_PS=$(ABC_DELAY_PS) BUILD_DIR=$(UNIT_DIR) \
	    RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	    FLOP_LIB=$(FLOP_LIB) $(YOSYS) -q -l $(UNIT_DIR)/synth.log -c flow/synth.tcl
	env UNIT=$(UNIT) NETLIST=$(UNIT_DIR)/1_synth.v THREADS=$(THREADS) \
	    $(OPENROAD) -no_splash -exit flow/unit_timing.tcl > $(UNIT_DIR)/timing.log 2>&1 || { tail -20 $(UNIT_DIR)/timing.log; exit 1; }
	@grep -h "^unit_timing" $(UNIT_DIR)/timing.log

# ============================================================================
# Cells per unit
# ============================================================================
# make unit-cells counts the flat netlist of make synth by unit. It prints
# the table of the specification's section on sizes.
.PHONY: unit-cells
unit-cells: $(FLOW_DIR)/1_synth.v
	@env NETLIST=$< STAT=$(FLOW_DIR)/synth_stat.rpt LIBS="$(SYNTH_LIBS) $(MACRO_LIBS)" \
	    $(PYTHON) flow/unit_cells.py > $(FLOW_DIR)/unit_cells.rst; \
	status=$$?; cat $(FLOW_DIR)/unit_cells.rst; exit $$status

# ============================================================================
# Estimates against extraction
# ============================================================================
# make rc-compare RC_GRT_DB=<9_grt.odb> RC_SPEF=<final.spef> routes the
# global-route database again, dumps each estimate and the extraction net by
# net, and prints the comparison that sets the margins above.
RC_DIR            ?= build/rc_compare

.PHONY: rc-compare
rc-compare:
	@mkdir -p $(RC_DIR)
	env INPUT=$(RC_GRT_DB) SPEF=$(RC_SPEF) OUT_DIR=$(RC_DIR) \
	    $(OPENROAD) -no_splash -exit flow/rc_compare.tcl > $(RC_DIR)/rc_compare.log 2>&1 || { tail -20 $(RC_DIR)/rc_compare.log; exit 1; }
	cd $(RC_DIR) && for tag in grt0 cal1 cal2 cal3 ext; do \
	    $(PYTHON) $(CURDIR)/flow/rc_compare/spef.py $$([ $$tag = ext ] && echo $(abspath $(RC_SPEF)) || echo $${tag}_slow.spef) $${tag}_spef.pkl; done
	RC_DIR=$(RC_DIR) $(PYTHON) flow/rc_compare/netcheck.py
	RC_DIR=$(RC_DIR) $(PYTHON) flow/rc_compare/analyse.py grt0 place0 cal1 cal2 cal3
	RC_DIR=$(RC_DIR) $(PYTHON) flow/rc_compare/fit.py grt0
	RC_DIR=$(RC_DIR) $(PYTHON) flow/rc_compare/margins.py grt0 cal1 cal3 place0
