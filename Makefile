# ============================================================================
# Makefile : Ancud-CE build targets
# ============================================================================

.PHONY: all help
all: place

help:
	@echo "synth floorplan pdn scan global-place stitch place   flow stages, each from the last"
	@echo "report picture check-place                           placed timing, layout picture, floorplan rules"
	@echo "ci-flow                                              CI flow through global placement with its checks"
	@echo "clean-flow                                           remove build/flow"
	@echo "cases cases-check model-test                         model, generated cases and their staleness check"
	@echo "bench mutants bist-faults early                      sign-off function checks, BIST fault runs, early sign-off"
	@echo "ci                                                   the continuous-integration test command"

include flow/flow.mk
include tests/tests.mk
