# ABALONE-DPD: cases, function checks and the implementation flow
include flow/flow.mk

SIGNOFF      = signoff run signoff/abalone_dpd.toml
SIGNOFF_JOBS ?= 8

.PHONY: all cases model-test xcheck bench mutants early ci clock_slack

all: place

# model and cases
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# four-state reset check in Icarus
xcheck:
	bash scripts/reset_xcheck.sh

# signoff's function checks, each group in its own folder
bench:
	$(SIGNOFF) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# constraints and taps on the placed database
early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# what CI runs on every landing, one step after another, since ORFS's own
# stage targets must not run in parallel
ci: model-test xcheck mutants check_floorplan early

# slack for each clock, corner and check on the placed database
clock_slack: place
	@$(ORFS) vars > /dev/null
	for scene in slow fast; do for check in max min; do \
	    (cd $(FLOW_HOME) && . $(FLOW_OBJECTS)/vars.sh && ODB=3_place.odb SDC=3_place.sdc SCENE=$$scene CHECK=$$check \
	        openroad -no_splash -threads $(FLOW_THREADS) -exit $(PROJECT_DIR)/scripts/clock_slack.tcl) || exit 1; \
	done; done
