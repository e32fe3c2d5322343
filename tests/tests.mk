# ============================================================================
# tests.mk : model, cases, bench and sign-off check targets
# ============================================================================

PYTHON       ?= python3
SIGNOFF      ?= signoff
SIGNOFF_CONF := signoff/ancud_ce.toml
CHECK_DIR    := build/checks

.PHONY: cases cases-check model-test bench mutants bist-faults early ci

# ============================================================================
# Model and generated cases
# ============================================================================
cases:
	OPENBLAS_NUM_THREADS=1 $(PYTHON) model/make_cases.py --out tests/cases

cases-check:
	OPENBLAS_NUM_THREADS=1 $(PYTHON) model/make_cases.py --check tests/cases

model-test:
	$(PYTHON) -m unittest model/test_model.py

# ============================================================================
# Bench, mutants and BIST fault runs
# ============================================================================
bench:
	$(SIGNOFF) run $(SIGNOFF_CONF) --only lock,design,bench --out $(CHECK_DIR)/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONF) --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/mutants

bist-faults:
	BIST_BUILD_DIR=$(CURDIR)/build/bist tests/bist/run_bist_faults.sh

# ============================================================================
# Early sign-off on the placed database
# ============================================================================
early: ci-flow
	$(SIGNOFF) run $(SIGNOFF_CONF) --early $(CI_DIR)/6_stitch.odb --out $(CHECK_DIR)/early

# ============================================================================
# Continuous integration
# ============================================================================
# The README's test command. Stages run in order so that the flow keeps its
# own thread count.
ci: cases-check model-test mutants bist-faults ci-flow early

# ============================================================================
# Records
# ============================================================================
# The committed picture is the flow's placed picture scaled to 640 pixels and 32 colours.
runs/place.png: $(FLOW_DIR)/place.png
	convert $< -resize 640x -colors 32 PNG8:$@

# ============================================================================
# Clock-enable duty on the workload
# ============================================================================
.PHONY: enable-duty
enable-duty:
	$(PYTHON) flow/enable_duty.py --build build/duty --table build/duty/enable_duty.txt
