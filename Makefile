# ABALONE-DPD: cases, function checks and the implementation flow
include flow/flow.mk

SIGNOFF      = signoff run signoff/abalone_dpd.toml
SIGNOFF_JOBS ?= 8

.PHONY: all cases model-test xcheck divider-proof bench mutants early early_gp ci ci-function ci-flow clock_slack coverage gatesim signoff \
    handoff handoff-check

all: final

# model and cases
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# four-state reset check in Icarus
xcheck:
	bash scripts/reset_xcheck.sh

# the solver's divider numerators against the range proof of remainder_re[48]
divider-proof:
	bash scripts/divider_proof.sh

# signoff's function checks, each group in its own folder
bench:
	$(SIGNOFF) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# constraints and taps on the placed database, and on the globally placed one
early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

early_gp: place_gp
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early_gp

# line and branch coverage of the RTL by the bench
coverage:
	bash scripts/coverage.sh

# gate-level scan flush and divider phases, on the final netlist
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS   = $(FLOW_WORK)/reports/asap7/abalone_dpd/$(FLOW_VARIANT)/scan_chains.txt
gatesim: final
	NETLIST=$(FINAL_NETLIST) CHAINS=$(SCAN_CHAINS) bash scripts/scan_flush.sh
	bash scripts/divider_phase.sh rtl
	NETLIST=$(FINAL_NETLIST) bash scripts/divider_phase.sh netlist

# whole sign-off
# The sign-off run goes in the background, with its output in
# build/signoff-run.log, while our own steps run one after another beside it;
# none of them reads what the sign-off run writes. Every step runs even when
# one before it fails, and the target fails at the end if any of them failed.
SIGNOFF_STEPS = \
    clock-report \
    slack-table \
    design-stats \
    gatesim \
    xcheck \
    divider-proof \
    coverage
SIGNOFF_RUN_LOG = build/signoff-run.log
signoff: final
	@rm -f $(SIGNOFF_RUN_LOG) $(SIGNOFF_RUN_LOG).rc; \
	echo "== signoff-run, in the background, into $(SIGNOFF_RUN_LOG)"; \
	($(MAKE) --no-print-directory signoff-run > $(SIGNOFF_RUN_LOG) 2>&1; echo $$? > $(SIGNOFF_RUN_LOG).rc) & \
	failed=""; for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait; \
	echo "== signoff-run"; cat $(SIGNOFF_RUN_LOG); \
	test "$$(cat $(SIGNOFF_RUN_LOG).rc 2>/dev/null)" = 0 || failed=" signoff-run$$failed"; \
	if [ -n "$$failed" ]; then echo "signoff steps failed:$$failed"; exit 1; fi; \
	echo "signoff steps all passed"

# SIGNOFF_RUN_ARGS=--record writes runs/signoff.csv, after a change that moves
# the main figures.
SIGNOFF_RUN_ARGS ?=
signoff-run: final
	$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_ARGS)

# clock trees at SS and FF in both modes, after routing
clock-report: final
	@$(ORFS) vars > /dev/null
	ODB=$(FLOW_RESULTS)/6_final.odb sh scripts/run_clock_report.sh

# worst slack between the three related clocks, from the routed database
slack-table: final
	@$(ORFS) vars > /dev/null
	ODB=$(FLOW_RESULTS)/6_final.odb openroad -no_splash -threads 2 -exit scripts/slack_table.tcl

# utilization, cell count and SLVT share
design-stats: final
	@$(ORFS) vars > /dev/null
	START_ODB=$(FLOW_RESULTS)/2_floorplan.odb ODB=$(FLOW_RESULTS)/6_final.odb \
	    openroad -no_splash -threads 2 -exit scripts/design_stats.tcl

# Hand-off views for the transceiver top, from the final database, into
# build/handoff with a MANIFEST. HANDOFF_RUN names the run in the manifest; by
# default it is the variant and the start of the final stage's stamp.
# HANDOFF_FLOW_COMMIT names the commit that built the database, by default the
# checkout's own, with a + where the checkout has changes.
HANDOFF_DIR         ?= build/handoff
HANDOFF_LOGS        ?= build/handoff_logs
HANDOFF_THREADS     ?= 2
HANDOFF_RUN         ?=
HANDOFF_FLOW_COMMIT ?=
HANDOFF_PATH     = $(abspath $(HANDOFF_DIR))
HANDOFF_LOG_PATH = $(abspath $(HANDOFF_LOGS))
HANDOFF_COMMIT   = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . || echo +)
HANDOFF_RUN_NAME = $(or $(HANDOFF_RUN),$(if $(wildcard $(FLOW_STAMPS)/final),$(FLOW_VARIANT)-$(shell cut -c1-12 $(FLOW_STAMPS)/final)))
HANDOFF_NAMES    = '$(HANDOFF_RUN_NAME)' $(or $(HANDOFF_FLOW_COMMIT),$(HANDOFF_COMMIT)) $(HANDOFF_COMMIT)

# $(call handoff_tool,VARIABLES,COMMAND): a tool in the flow's environment.
# Every session gives way to the detailed router if memory runs out.
handoff_tool = cd $(FLOW_HOME) && . $(FLOW_OBJECTS)/vars.sh && \
    export HANDOFF_DIR=$(HANDOFF_PATH) HANDOFF_ODB=$(HANDOFF_PATH)/abalone_dpd.odb \
        HANDOFF_THREADS=$(HANDOFF_THREADS) $(1) && \
    choom -n 1000 -- $(2)

# $(call handoff_session,LOG,SCRIPT,VARIABLES): one timed OpenROAD session
handoff_session = start=$$(date +%s); \
    ($(call handoff_tool,$(3),openroad -no_splash -threads $(HANDOFF_THREADS) -exit \
        $(PROJECT_DIR)/scripts/$(2))) > $(HANDOFF_LOG_PATH)/$(1).log 2>&1 || \
    { tail -20 $(HANDOFF_LOG_PATH)/$(1).log; exit 1; }; \
    echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_LOG_PATH)/times.log

# Each Liberty model is written in a session of its own, since with several
# corners loaded the fast model takes the slow clock-to-output.
handoff: final
	@[ -n '$(HANDOFF_RUN_NAME)' ] || { echo "handoff: no final stamp to name the run by; give HANDOFF_RUN"; exit 1; }
	@$(ORFS) vars > /dev/null
	rm -rf $(HANDOFF_PATH) $(HANDOFF_LOG_PATH) && mkdir -p $(HANDOFF_PATH) $(HANDOFF_LOG_PATH)
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_PATH)/abalone_dpd.gds
	cp $(FLOW_RESULTS)/6_final.def $(HANDOFF_PATH)/abalone_dpd.def
	cp $(FLOW_RESULTS)/6_final.odb $(HANDOFF_PATH)/abalone_dpd.odb
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_PATH)/abalone_dpd.v
	$(call handoff_session,views,handoff_views.tcl)
	for mode in func shift; do for corner in SS TT FF; do \
	    $(call handoff_session,model_$${mode}_$$corner,handoff_model.tcl,HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner); \
	done; done
	for mode in func shift; do \
	    $(call handoff_session,sdc_$$mode,handoff_sdc.tcl,HANDOFF_MODE=$$mode); \
	done
	bash scripts/handoff_manifest.sh $(HANDOFF_PATH) $(HANDOFF_NAMES)

# Each view loaded in the tool that consumes it, and the files against the
# manifest. It fails on any load error, or a warning that it does not allow.
handoff-check:
	@$(ORFS) vars > /dev/null
	$(call handoff_tool,HANDOFF_LOGS=$(HANDOFF_LOG_PATH)/check,bash $(PROJECT_DIR)/scripts/handoff_check.sh)

# CI
# The function checks run beside the flow, which goes as far as global
# placement in its own variant, so that its database never meets the full
# flow's stamps. The shell starts the parallel parts, and each step is a make
# of its own at -j1, since ORFS's stage targets break under make -j.
CI_VARIANT = ci
CI_LOGS    = build/ci
CI_FUNCTION_STEPS = model-test xcheck divider-proof coverage mutants
CI_FLOW_STEPS     = synth floorplan place_gp

# CI's global placement is neither timing- nor routability-driven, since its
# checks (unconstrained endpoints, constraints that match nothing, macros,
# supplies, signoff --early's constraints and taps) don't read the placement's
# quality. The two modes took 674 of the flow's 1,731 s on c67b7e0's clean clone.
CI_FLOW_ARGS = FLOW_ARGS='GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0'

# $(call ci_step,TARGET,VARIANT[,MAKE ARGUMENTS]): one timed step, which sets status
ci_step = start=$$(date +%s); \
    $(MAKE) --no-print-directory -j1 FLOW_VARIANT=$(2) $(3) $(1); status=$$?; \
    echo "$(1): $$(( $$(date +%s) - start )) s$$([ $$status -eq 0 ] || echo ', failed')" >> $(CI_LOGS)/times.log

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@echo "CI: function checks in the background, their output in $(CI_LOGS)/function.log"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-function > $(CI_LOGS)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow_status=$$?; \
	wait $$function; function_status=$$?; \
	echo "== function checks"; cat $(CI_LOGS)/function.log; \
	echo "== times"; cat $(CI_LOGS)/times.log; \
	echo "CI: $$(( $$(date +%s) - start )) s in all, $(FLOW_THREADS) flow threads, $(SIGNOFF_JOBS) signoff jobs"; \
	if [ $$function_status -ne 0 ] || [ $$flow_status -ne 0 ]; then echo "CI failed"; exit 1; fi; \
	echo "CI passed"

ci-function:
	@mkdir -p $(CI_LOGS)
	@failed=""; for step in $(CI_FUNCTION_STEPS); do \
	    echo "== $$step"; \
	    $(call ci_step,$$step,$(FLOW_VARIANT)); [ $$status -eq 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "function steps failed:$$failed"; exit 1; fi

ci-flow:
	@mkdir -p $(CI_LOGS)
	@for step in $(CI_FLOW_STEPS); do \
	    echo "== $$step"; \
	    $(call ci_step,$$step,$(CI_VARIANT),$(CI_FLOW_ARGS)); [ $$status -eq 0 ] || { echo "flow step $$step failed"; exit 1; }; \
	done
	@( $(call ci_step,early_gp,$(CI_VARIANT),$(CI_FLOW_ARGS)); exit $$status ) > $(CI_LOGS)/early.log 2>&1 & early=$$!; \
	echo "== check_floorplan_gp"; \
	$(call ci_step,check_floorplan_gp,$(CI_VARIANT),$(CI_FLOW_ARGS)); floorplan_status=$$status; \
	wait $$early; early_status=$$?; \
	echo "== early_gp"; cat $(CI_LOGS)/early.log; \
	[ $$floorplan_status -eq 0 ] && [ $$early_status -eq 0 ]

# slack for each clock, corner and check on the placed database
clock_slack: place
	@$(ORFS) vars > /dev/null
	for scene in slow fast; do for check in max min; do \
	    (cd $(FLOW_HOME) && . $(FLOW_OBJECTS)/vars.sh && ODB=3_place.odb SDC=3_place.sdc SCENE=$$scene CHECK=$$check \
	        openroad -no_splash -threads $(FLOW_THREADS) -exit $(PROJECT_DIR)/scripts/clock_slack.tcl) || exit 1; \
	done; done
