# ============================================================================
# Makefile : Ancud-CE build targets
# ============================================================================

.PHONY: all help
all: place

help:
	@echo "synth floorplan pdn scan global-place stitch place   flow stages, each from the last"
	@echo "report picture check-place                           placed timing, layout picture, floorplan rules"
	@echo "read-report                                          history read paths at SS and FF, spread of each read net's loads"
	@echo "ci-flow                                              CI flow through global placement with its checks"
	@echo "clean-flow                                           remove build/flow"
	@echo "cases cases-check model-test                         model, generated cases and their staleness check"
	@echo "bench mutants bist-faults early                      sign-off function checks, BIST fault runs, early sign-off"
	@echo "enable-duty                                          clock-enable duty of every gate on the workload run"
	@echo "cts grt drt eco final gds final-report layout        flow stages after placement, into the final database and GDS"
	@echo "own-checks own-faults                                project's own checks of targets signoff does not measure"
	@echo "handoff handoff-faults handoff-compare pin-order     hand-off views with their read-back, its faults, model against flat"
	@echo "insertion                                          clock insertion by sink class at SS, TT and FF, for the integration notes"
	@echo "signoff                                              every result from a clean checkout, signoff in all modes, own checks, hand-off"
	@echo "unit-timing UNIT=name                                one unit synthesized and placed alone, worst slack"
	@echo "ci                                                   the continuous-integration test command"

include flow/flow.mk
include flow/handoff.mk
include tests/tests.mk
include tests/checks/checks.mk

# ============================================================================
# Sign-off
# ============================================================================
# Every result is built from the RTL to GDS. The sign-off command then runs
# in all three modes while the project's own checks, the BIST fault runs and
# the hand-off views with their read-back run beside it, since each only
# reads the final database. All steps run even when one fails, and the
# target fails if any of them did. The command's figures are recorded in
# runs/signoff.csv, to be committed with the run.
SIGNOFF_RECORD ?= --record
.PHONY: signoff
signoff:
	$(MAKE) layout
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONF) $(SIGNOFF_RECORD) --out $(CHECK_DIR)/signoff > $(CHECK_DIR)/signoff.log 2>&1 & \
	command=$$!; \
	$(MAKE) own-checks FINAL_ODB=$(FLOW_DIR)/final.odb SYNTH_NETLIST=$(FLOW_DIR)/1_synth.v || status=1; \
	$(MAKE) bist-faults || status=1; \
	$(MAKE) handoff || status=1; \
	wait $$command || status=1; \
	cat $(CHECK_DIR)/signoff.log; \
	exit $$status
