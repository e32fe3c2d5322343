# ============================================================================
# handoff.mk : hand-off views of the final database and their read-back
# ============================================================================

HANDOFF_DIR     ?= $(FLOW_DIR)/../handoff
HANDOFF_MODES   := func mbist scan
HANDOFF_CORNERS := ss ff tt
HANDOFF_LOG_DIR := $(HANDOFF_DIR)/logs

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/pin_order.rst \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) \
                 $(foreach corner,ss ff,$(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

# Run a tool into its hand-off log and show the tail on failure
define handoff_run
	@mkdir -p $(HANDOFF_LOG_DIR)
	@echo "handoff: $(notdir $@)"
	@$(1) > $(HANDOFF_LOG_DIR)/$(2).log 2>&1 || { tail -30 $(HANDOFF_LOG_DIR)/$(2).log; rm -f $@; exit 1; }
endef

# ============================================================================
# Layout, netlists and abstract
# ============================================================================
# The GDS is the one that sign-off reads, copied as it is.
$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef: $(FLOW_DIR)/final.odb flow/handoff_views.tcl
	$(call handoff_run,env INPUT=$< OUTPUT=$(HANDOFF_DIR) $(OPENROAD) -no_splash -exit flow/handoff_views.tcl,views)

$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).pg.v: $(HANDOFF_DIR)/$(TOP).lef

$(HANDOFF_DIR)/pin_order.rst: $(FLOW_DIR)/final.odb flow/pin_order.py
	$(call handoff_run,env INPUT=$< OUTPUT=$@ RUN="$(RUN)" $(OPENROAD) -python -exit flow/pin_order.py,pin_order)
	@test -s $@ || { tail -20 $(HANDOFF_LOG_DIR)/pin_order.log; exit 1; }

# ============================================================================
# Constraints and parasitics
# ============================================================================
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/handoff_sdc.tcl flow/setup.tcl $(SDC_FILES)
	$(call handoff_run,env INPUT=$< SPEF=$(FLOW_DIR)/final.spef SDC=constraints/$*.sdc OUTPUT=$@ \
	    $(OPENROAD) -no_splash -exit flow/handoff_sdc.tcl,sdc_$*)

# The kit has one set of extraction rules, so both corners get the flow's
# own extraction.
$(HANDOFF_DIR)/$(TOP)_ss.spef $(HANDOFF_DIR)/$(TOP)_ff.spef: $(FLOW_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Timing models
# ============================================================================
$(HANDOFF_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/handoff_model.tcl constraints/model.sdc $(SDC_FILES)
	$(call handoff_run,env INPUT=$< SPEF=$(FLOW_DIR)/final.spef SDC=constraints/model.sdc CORNER=$* OUTPUT=$@ \
	    $(OPENROAD) -no_splash -exit flow/handoff_model.tcl,model_$*)

# ============================================================================
# Clock insertion
# ============================================================================
# Insertion by sink class at each corner, for the integration notes
$(HANDOFF_DIR)/insertion_%.txt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/insertion.tcl $(SDC_FILES)
	$(call handoff_run,env INPUT=$< SPEF=$(FLOW_DIR)/final.spef SDC=constraints/func.sdc CORNER=$* OUTPUT=$@ \
	    $(OPENROAD) -no_splash -exit flow/insertion.tcl,insertion_$*)

.PHONY: insertion
insertion: $(foreach corner,ss tt ff,$(HANDOFF_DIR)/insertion_$(corner).txt)
	@cat $^

# ============================================================================
# Targets
# ============================================================================
# Every view is read back by the tool that uses it, and any failure fails
# the target.
# RUN names the run of the database in the pin order's header.
RUN ?=

.PHONY: handoff handoff-views pin-order
handoff-views: $(HANDOFF_VIEWS)

handoff: handoff-views
	@tests/checks/handoff_views.sh $(HANDOFF_DIR) > $(HANDOFF_DIR)/checks.txt; \
	status=$$?; cat $(HANDOFF_DIR)/checks.txt; exit $$status

pin-order: $(HANDOFF_DIR)/pin_order.rst
	cp $< doc/pin_order.rst

# ============================================================================
# Model against flat timing
# ============================================================================
# Setup slack at SS and hold slack at FF of a few ports, on the routed block
# and on its model under the same budgets.
HANDOFF_COMPARE := $(HANDOFF_DIR)/compare

$(HANDOFF_COMPARE)/flat_%.txt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/handoff_compare.tcl
	@mkdir -p $(@D)
	$(call handoff_run,env ROLE=flat CORNER=$* INPUT=$< SPEF=$(FLOW_DIR)/final.spef OUTPUT=$@ \
	    $(OPENROAD) -no_splash -exit flow/handoff_compare.tcl,compare_flat_$*)

$(HANDOFF_COMPARE)/model_%.txt: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP).v flow/handoff_compare.tcl
	@mkdir -p $(@D)
	$(call handoff_run,env ROLE=model CORNER=$* LIBERTY=$< NETLIST=$(HANDOFF_DIR)/$(TOP).v OUTPUT=$@ \
	    sta -no_splash -exit flow/handoff_compare.tcl,compare_model_$*)

$(HANDOFF_DIR)/arc_compare.txt: $(foreach corner,ss ff,$(HANDOFF_COMPARE)/flat_$(corner).txt $(HANDOFF_COMPARE)/model_$(corner).txt)
	@{ printf "%-12s %-6s %-6s %10s %10s %10s\n" port corner check flat_ps model_ps model-flat; \
	   for corner in ss ff; do \
	       paste $(HANDOFF_COMPARE)/flat_$$corner.txt $(HANDOFF_COMPARE)/model_$$corner.txt | \
	       awk -v corner=$$corner '{ printf "%-12s %-6s %-6s %10s %10s %10.1f\n", $$1, corner, ($$3 == "max" ? "setup" : "hold"), $$4, $$8, $$8 - $$4 }'; \
	   done; } > $@
	@cat $@

.PHONY: handoff-compare
handoff-compare: $(HANDOFF_DIR)/arc_compare.txt
