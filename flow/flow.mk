# Implementation stages on ORFS

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME   ?= /opt/orfs/flow

LANES        ?= 1
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
FLOW_WORK    := $(PROJECT_DIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/abalone_dpd/$(FLOW_VARIANT)
FLOW_STAMPS  := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_OBJECTS := $(FLOW_WORK)/objects/asap7/abalone_dpd/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/abalone_dpd/$(FLOW_VARIANT)

# The macros come from the kit's Liberty and LEF, so their simulation models stay out.
RTL_FILES ?= $(filter-out %/fakeram%.v %/fakeregfile%.v,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.v)))

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
    FLOW_VARIANT=$(FLOW_VARIANT) LANES=$(LANES) NUM_CORES=$(FLOW_THREADS) \
    RTL_FILES='$(RTL_FILES)' DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

# Each stage hashes its own files and its own sections of config.mk, so that a
# placement setting doesn't send synthesis round again.
CONFIG = $(FLOW_DIR)/config.mk
SYNTH_INPUTS = cat $(RTL_FILES) $(PROJECT_DIR)/constraints/abalone_dpd.func.sdc $(FLOW_DIR)/synth.tcl; \
    sed '/^\# floorplan$$/,$$d' $(CONFIG)
FLOORPLAN_INPUTS = cat $(FLOW_STAMPS)/synth $(FLOW_DIR)/plan.tcl $(FLOW_DIR)/plan_measure.tcl \
    $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/macro_place.tcl $(FLOW_DIR)/pin_place.tcl \
    $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/regions.tcl $(FLOW_DIR)/layer_rc.tcl; \
    sed -n '/^\# floorplan$$/,/^\# placement$$/p' $(CONFIG)
PLACE_INPUTS = cat $(FLOW_STAMPS)/floorplan $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/regions_release.tcl \
    $(FLOW_DIR)/place_repair.tcl; \
    sed -n '/^\# placement$$/,/^\# clock tree$$/p' $(CONFIG)
CTS_INPUTS = cat $(FLOW_STAMPS)/place $(FLOW_DIR)/cts_prepare.tcl $(FLOW_DIR)/divided_trees.tcl \
    $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/crossing_common.tcl $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/supplies.tcl $(FLOW_DIR)/macro_clocks.tcl \
    $(FLOW_DIR)/shift_hold.tcl $(PROJECT_DIR)/constraints/abalone_dpd.shift.sdc; \
    sed -n '/^\# clock tree$$/,/^\# routing$$/p' $(CONFIG)
PADS_INPUTS = cat $(FLOW_STAMPS)/cts $(FLOW_DIR)/crossing_pads.tcl $(FLOW_DIR)/crossing_common.tcl $(FLOW_DIR)/shift_hold.tcl \
    $(FLOW_DIR)/shift_hold_corner.tcl $(PROJECT_DIR)/constraints/abalone_dpd.shift.sdc; \
    sed -n '/^pads:/,/^grt:/p' $(FLOW_DIR)/flow.mk
GRT_INPUTS = cat $(FLOW_STAMPS)/pads $(wildcard $(FLOW_DIR)/route_*.tcl); \
    sed -n '/^\# routing$$/,/^\# detailed routing$$/p' $(CONFIG)
ROUTE_INPUTS = cat $(FLOW_STAMPS)/grt; \
    sed -n '/^\# detailed routing$$/,/^\# finishing$$/p' $(CONFIG); \
    echo 'ROUTE_THREADS=$(ROUTE_THREADS)'
ECO_INPUTS = cat $(FLOW_STAMPS)/route $(FLOW_DIR)/eco_vt.tcl $(FLOW_DIR)/eco_vt_apply.tcl \
    $(FLOW_DIR)/eco_vt_guard.tcl $(FLOW_DIR)/eco_cells.tcl $(FLOW_DIR)/eco_cells_apply.tcl \
    $(FLOW_DIR)/eco_cells_route.tcl $(FLOW_DIR)/eco_cells_splice.tcl $(FLOW_DIR)/eco_cells_drc.tcl \
    $(FLOW_DIR)/eco_cells_check.tcl \
    $(FLOW_DIR)/eco_session.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/supplies.tcl; \
    sed -n '/^eco:/,/^final:/p' $(FLOW_DIR)/flow.mk; \
    echo 'ECO_STEPS=$(ECO_STEPS)'
FINAL_INPUTS = cat $(FLOW_STAMPS)/eco $(FLOW_DIR)/gds_wire_ends.py; \
    sed -n '/^\# finishing$$/,$$p' $(CONFIG); \
    sed -n '/^final:/,/^\# The floorplan check/p' $(FLOW_DIR)/flow.mk

# tool versions and settings that live outside the files
FLOW_SETTINGS = LANES=$(LANES) THREADS=$(FLOW_THREADS) DONT_USE=$(FLOW_DONT_USE) $(FLOW_ARGS) \
    $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

# $(call run_stage,NAME,COMMANDS PRINTING THE INPUTS,OUTPUT,COMMANDS)
# A stage restarts from the database that the stage before it saved, and runs
# again only when the content of its inputs changes. Its stamp holds the hash
# of its inputs, which include the stamp of the stage before it.
define run_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { $(2); echo '$(FLOW_SETTINGS)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, $(notdir $(3)) kept"; \
	else \
	    rm -f $(FLOW_STAMPS)/$(1); \
	    start=$$(date +%s); \
	    ( $(4) ) || exit 1; \
	    echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_WORK)/times.log; \
	    echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place place_gp cts pads grt route eco final check_floorplan check_floorplan_gp

# our own scripts in a stage run in the flow's environment
FLOW_TCL = $(ORFS) vars > /dev/null && cd $(FLOW_HOME) && . $(FLOW_OBJECTS)/vars.sh && \
    openroad -no_splash -threads $(FLOW_THREADS) -exit

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,$(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,$(ORFS) do-floorplan)

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,$(ORFS) do-place)

# Global placement alone, for CI: ORFS's first three placement steps, the last
# of which stitches the scan chains, then the supply hookup that the later
# stages apply, which fails on a supply pin left on no net. Resizing, detailed
# placement and repair are left to make place, which never reads this result.
PLACE_GP_INPUTS = cat $(FLOW_STAMPS)/floorplan $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/place_gp_supplies.tcl \
    $(FLOW_DIR)/supplies.tcl; \
    sed -n '/^\# placement$$/,/^\# clock tree$$/p' $(CONFIG)
place_gp: floorplan
	$(call run_stage,place_gp,$(PLACE_GP_INPUTS),$(FLOW_RESULTS)/3_place_gp.odb,$(PLACE_GP_COMMANDS))

PLACE_GP_COMMANDS = rm -f $(FLOW_RESULTS)/3_place_gp.odb $(FLOW_RESULTS)/3_place_gp.sdc && \
    $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
    ($(FLOW_TCL) $(FLOW_DIR)/place_gp_supplies.tcl) 2>&1 | tee $(FLOW_LOGS)/3_place_gp_supplies.log && \
    test -f $(FLOW_RESULTS)/3_place_gp.odb && \
    cp $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_RESULTS)/3_place_gp.sdc

# The tree and functional repair run in the flow's CTS step, then hold is
# repaired once more against the shift SDC.
cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(FLOW_RESULTS)/4_2_shift_hold.odb,$(CTS_COMMANDS))

FLOW_LOGS = $(FLOW_WORK)/logs/asap7/abalone_dpd/$(FLOW_VARIANT)
CTS_COMMANDS = rm -f $(FLOW_RESULTS)/4_2_shift_hold.odb && $(ORFS) do-4_1_cts && \
    ($(FLOW_TCL) $(FLOW_DIR)/shift_hold.tcl) 2>&1 | tee $(FLOW_LOGS)/4_2_shift_hold.log && \
    test -f $(FLOW_RESULTS)/4_2_shift_hold.odb

# The crossing pads go in after both hold repairs. Shift-mode hold is repaired
# once more after them, bare ports get their buffers, then again with the slow
# corner alone, and the flow's routing stage reads the result as its 4_cts.odb.
pads: cts
	$(call run_stage,pads,$(PADS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,$(PADS_COMMANDS))

PADS_COMMANDS = rm -f $(FLOW_RESULTS)/4_3_crossing_pads.odb $(FLOW_RESULTS)/4_4_shift_hold.odb \
    $(FLOW_RESULTS)/4_5_shift_hold_slow.odb && \
    ($(FLOW_TCL) $(FLOW_DIR)/crossing_pads.tcl) 2>&1 | tee $(FLOW_LOGS)/4_3_crossing_pads.log && \
    test -f $(FLOW_RESULTS)/4_3_crossing_pads.odb && \
    (export ABALONE_HOLD_IN=4_3_crossing_pads.odb ABALONE_HOLD_OUT=4_4_shift_hold.odb ABALONE_PORT_BUFFERS=1; \
     $(FLOW_TCL) $(FLOW_DIR)/shift_hold.tcl) 2>&1 | tee $(FLOW_LOGS)/4_4_shift_hold.log && \
    test -f $(FLOW_RESULTS)/4_4_shift_hold.odb && \
    (export ABALONE_HOLD_IN=4_4_shift_hold.odb ABALONE_HOLD_OUT=4_5_shift_hold_slow.odb ABALONE_HOLD_CORNER=slow; \
     $(FLOW_TCL) $(FLOW_DIR)/shift_hold_corner.tcl) 2>&1 | tee $(FLOW_LOGS)/4_5_shift_hold_slow.log && \
    test -f $(FLOW_RESULTS)/4_5_shift_hold_slow.odb && \
    cp $(FLOW_RESULTS)/4_5_shift_hold_slow.odb $(FLOW_RESULTS)/4_cts.odb

# Global route with its repair, then detailed route and fill. Each has a stamp,
# since detailed routing takes hours and a stop there need not cost the rest.
grt: pads
	$(call run_stage,grt,$(GRT_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,$(ORFS) do-grt)

route: grt
	$(call run_stage,route,$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_route.odb,$(ROUTE_COMMANDS))

# The detailed router runs at more threads than the other stages. Its memory
# follows the routing done, not the thread count, so nothing else of size may
# run beside it. On run 7's global route its first pass peaked at 37.9 GB in 25
# minutes at 8 threads and at 39.3 GB in 15 at 14, with the same 44,192
# violations, and the later passes reached 41.9 GB at 8.
ROUTE_THREADS ?= 12
ROUTE_COMMANDS = $(subst NUM_CORES=$(FLOW_THREADS),NUM_CORES=$(ROUTE_THREADS),$(ORFS)) \
    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO repairs the routed database against extracted parasitics and routes
# what it touched. It starts from the router's 5_3_fillcell.odb each time and
# leaves its result as the 5_route.odb that finishing reads.
eco: route
	$(call run_stage,eco,$(ECO_INPUTS),$(FLOW_RESULTS)/5_4_eco.odb,$(ECO_COMMANDS))

# ECO_STEPS is vt, cells or both, in that order. No session that extracts may
# write the database that goes on, because the extraction reorders the wires
# and drops the router's patches.
#
# The vt step decides on an extraction to swap the cells on failing setup paths
# to SLVT, and to make the clock-tree buffers above the registers that capture
# the paths left failing slower. The swaps go onto the unextracted database
# with no wire change, and in each mode the guard takes back those on paths
# short of hold at the fast corner.
#
# The cells step decides once in each mode at each corner, on the same
# extraction, listing a delay cell ahead of each pin that misses hold, wider
# cells on paths that miss setup and, at the slow corner, a buffer ahead of each
# group of about 24 loads on a net with a pin over its slew or capacitance limit
# (a wider driver where the net has fewer loads). The edits go onto the
# unextracted database, where only the new and resized cells are legalized, fill
# goes back around them and their nets are routed globally. Those nets are then
# routed in a cut-down copy of the block with every other wire held, the
# routes are written into the database, and the detailed router's checker
# looks at them there among their real neighbours (eco_cells_drc.tcl). Where
# the router leaves violations or the checker finds a marker at the ECO's nets
# or cells, the route is made again with the signal nets that have a wire at
# one of the markers found so far (within 0.5 um on its layer) routed too, and
# a third time with the nets that cross an edited cell on M1 or M2 as well.
# The check extracts the result and fails, in any mode or corner, on a routing
# violation, a pin over its slew or capacitance limit, or an edited pin that
# still misses.
ECO_STEPS ?= vt cells
ECO_SPEF = $(if $(filter vt,$(ECO_STEPS)),5_5_eco_vt.spef,5_7_eco_cells_before.spef)
ECO_PASSES = fast:func fast:shift slow:func slow:shift
ECO_COMMANDS = rm -f $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_5_eco_vt.odb && \
    cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_4_in.odb && \
    $(if $(filter vt,$(ECO_STEPS)), \
        rm -f $(FLOW_RESULTS)/5_5_eco_vt.swaps && \
        (export ABALONE_ECO_IN=5_4_in.odb ABALONE_ECO_OUT=5_5_eco_vt.odb; \
         $(FLOW_TCL) $(FLOW_DIR)/eco_vt.tcl) 2>&1 | tee $(FLOW_LOGS)/5_5_eco_vt.log && \
        grep -q '^eco: after SLVT swaps: ' $(FLOW_LOGS)/5_5_eco_vt.log && \
        (export ABALONE_ECO_IN=5_4_in.odb ABALONE_ECO_OUT=5_5_eco_vt.odb ABALONE_ECO_SWAPS=5_5_eco_vt.swaps; \
         $(FLOW_TCL) $(FLOW_DIR)/eco_vt_apply.tcl) 2>&1 | tee $(FLOW_LOGS)/5_5_eco_vt_apply.log && \
        test -f $(FLOW_RESULTS)/5_5_eco_vt.odb && \
        for mode in func shift; do \
            rm -f $(FLOW_RESULTS)/5_6_guard.odb; \
            (export ABALONE_ECO_IN=5_5_eco_vt.odb ABALONE_ECO_OUT=5_6_guard.odb ABALONE_GUARD_MODE=$$mode \
                ABALONE_ECO_SPEF=5_5_eco_vt.spef ABALONE_ECO_SWAPS=5_5_eco_vt.swaps; \
             $(FLOW_TCL) $(FLOW_DIR)/eco_vt_guard.tcl) 2>&1 | tee $(FLOW_LOGS)/5_6_guard_$$mode.log; \
            test -f $(FLOW_RESULTS)/5_6_guard.odb || exit 1; \
            mv $(FLOW_RESULTS)/5_6_guard.odb $(FLOW_RESULTS)/5_5_eco_vt.odb; \
        done && \
        mv $(FLOW_RESULTS)/5_5_eco_vt.odb $(FLOW_RESULTS)/5_4_in.odb &&) \
    $(if $(filter cells,$(ECO_STEPS)), \
        rm -f $(FLOW_RESULTS)/5_7_eco_cells.edits $(FLOW_RESULTS)/5_7_eco_cells.nets \
            $(FLOW_RESULTS)/5_7_eco_cells_placed.odb $(FLOW_RESULTS)/5_7_eco_cells.odb \
            $(FLOW_RESULTS)/5_7_eco_cells.spef $(FLOW_RESULTS)/5_7_eco_cells_before.spef && \
        for pass in $(ECO_PASSES); do \
            log=$(FLOW_LOGS)/5_7_eco_cells_$${pass%:*}_$${pass#*:}.log; \
            (export ABALONE_ECO_IN=5_4_in.odb ABALONE_ECO_SPEF=$(ECO_SPEF) ABALONE_ECO_EDITS=5_7_eco_cells.edits \
                ABALONE_ECO_CORNER=$${pass%:*} ABALONE_ECO_MODE=$${pass#*:}; \
             $(FLOW_TCL) $(FLOW_DIR)/eco_cells.tcl) 2>&1 | tee $$log; \
            grep -q '^eco_cells: .* edits listed' $$log || exit 1; \
        done && \
        if [ -s $(FLOW_RESULTS)/5_7_eco_cells.edits ]; then \
            (export ABALONE_ECO_IN=5_4_in.odb ABALONE_ECO_OUT=5_7_eco_cells_placed.odb \
                ABALONE_ECO_EDITS=5_7_eco_cells.edits ABALONE_ECO_NETS=5_7_eco_cells.nets; \
             $(FLOW_TCL) $(FLOW_DIR)/eco_cells_apply.tcl) 2>&1 | tee $(FLOW_LOGS)/5_7_eco_cells_apply.log; \
            test -f $(FLOW_RESULTS)/5_7_eco_cells_placed.odb || exit 1; \
            markers=; \
            for attempt in 0 1 2; do \
                release=$$([ $$attempt = 2 ] && echo 1 || echo 0); \
                log=$(FLOW_LOGS)/5_7_eco_cells_route_$$attempt.log; \
                rm -f $(FLOW_RESULTS)/5_7_eco_cells_route.def $(FLOW_RESULTS)/5_7_eco_cells_route.def.released; \
                (export ABALONE_ECO_IN=5_7_eco_cells_placed.odb ABALONE_ECO_NETS=5_7_eco_cells.nets \
                    ABALONE_ECO_EDITS=5_7_eco_cells.edits ABALONE_ECO_DEF=5_7_eco_cells_route.def \
                    ABALONE_ECO_DRC=5_7_eco_cells_drc.rpt ABALONE_ECO_RELEASE=$$release ABALONE_ECO_MARKERS="$$markers"; \
                 $(FLOW_TCL) $(FLOW_DIR)/eco_cells_route.tcl) 2>&1 | tee $$log; \
                test -f $(FLOW_RESULTS)/5_7_eco_cells_route.def.released || exit 1; \
                cp $(FLOW_REPORTS)/5_7_eco_cells_drc.rpt $(FLOW_REPORTS)/5_7_eco_cells_drc_$$attempt.rpt || exit 1; \
                markers="$$markers 5_7_eco_cells_drc_$$attempt.rpt"; \
                grep -q '^eco_cells_route: the router leaves 0 violations' $$log || continue; \
                (export ABALONE_ECO_IN=5_7_eco_cells_placed.odb ABALONE_ECO_OUT=5_7_eco_cells.odb \
                    ABALONE_ECO_DEF=5_7_eco_cells_route.def; \
                 $(FLOW_TCL) $(FLOW_DIR)/eco_cells_splice.tcl) 2>&1 | tee $(FLOW_LOGS)/5_7_eco_cells_splice_$$attempt.log; \
                test -f $(FLOW_RESULTS)/5_7_eco_cells.odb || exit 1; \
                log=$(FLOW_LOGS)/5_7_eco_cells_drc_$$attempt.log; \
                (export ABALONE_ECO_IN=5_7_eco_cells.odb ABALONE_ECO_NETS=5_7_eco_cells.nets \
                    ABALONE_ECO_RELEASED=5_7_eco_cells_route.def.released \
                    ABALONE_ECO_EDITS=5_7_eco_cells.edits ABALONE_ECO_WINDOW_DRC=5_7_eco_cells_window_drc_$$attempt.rpt; \
                 $(FLOW_TCL) $(FLOW_DIR)/eco_cells_drc.tcl) 2>&1 | tee $$log; \
                grep -q '^eco_cells_drc: passed' $$log && break; \
                rm -f $(FLOW_RESULTS)/5_7_eco_cells.odb; \
                test -f $(FLOW_REPORTS)/5_7_eco_cells_window_drc_$${attempt}_ours.rpt || exit 1; \
                markers="$$markers 5_7_eco_cells_window_drc_$${attempt}_ours.rpt"; \
            done; \
            test -f $(FLOW_RESULTS)/5_7_eco_cells.odb || exit 1; \
            for pass in slow:func $(filter-out slow:func,$(ECO_PASSES)); do \
                log=$(FLOW_LOGS)/5_7_eco_check_$${pass%:*}_$${pass#*:}.log; \
                (export ABALONE_ECO_IN=5_7_eco_cells.odb ABALONE_ECO_SPEF=5_7_eco_cells.spef \
                    ABALONE_ECO_EDITS=5_7_eco_cells.edits ABALONE_ECO_DRC=5_7_eco_cells_drc.rpt \
                    ABALONE_ECO_CORNER=$${pass%:*} ABALONE_ECO_MODE=$${pass#*:}; \
                 $(FLOW_TCL) $(FLOW_DIR)/eco_cells_check.tcl) 2>&1 | tee $$log; \
                grep -q '^eco_cells_check: .* passed' $$log || exit 1; \
            done; \
            mv $(FLOW_RESULTS)/5_7_eco_cells.odb $(FLOW_RESULTS)/5_4_in.odb; \
        fi &&) \
    cp $(FLOW_RESULTS)/5_4_in.odb $(FLOW_RESULTS)/5_4_eco.odb && \
    cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb

final: eco
	$(call run_stage,final,$(FINAL_INPUTS),$(FLOW_RESULTS)/6_final.gds,$(FINAL_COMMANDS))

# The flow's stream loses a few wire ends (flow/gds_wire_ends.py says which);
# they are drawn again from the final DEF into 6_final.gds.
FINAL_COMMANDS = rm -f $(FLOW_RESULTS)/6_final.gds && $(ORFS) do-finish do-gds && \
    ($(ORFS) vars > /dev/null && . $(FLOW_OBJECTS)/vars.sh && \
     klayout -b -r $(FLOW_DIR)/gds_wire_ends.py -rd def_file=$(FLOW_RESULTS)/6_final.def \
        -rd lef_files="$$TECH_LEF" -rd lyt_file=$(FLOW_OBJECTS)/klayout.lyt \
        -rd gds_in=$(FLOW_RESULTS)/6_1_merged.gds -rd gds_out=$(FLOW_RESULTS)/6_final.gds.tmp \
        -rd top=abalone_dpd) 2>&1 | tee $(FLOW_LOGS)/6_2_wire_ends.log && \
    grep -q '^gds_wire_ends: .* written' $(FLOW_LOGS)/6_2_wire_ends.log && \
    mv $(FLOW_RESULTS)/6_final.gds.tmp $(FLOW_RESULTS)/6_final.gds

# The floorplan check runs with the flow's own variables. On the globally placed
# database it holds the halo rows in place of the cells, which are not legal yet.
CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
define CHECK_FLOORPLAN
	@$(ORFS) vars > /dev/null
	cd $(FLOW_HOME) && . $(FLOW_OBJECTS)/vars.sh && CHECK_ODB=$(1) CHECK_STAGE=$(2) \
	    openroad -no_splash -threads $(FLOW_THREADS) -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl
endef

check_floorplan: place
	$(call CHECK_FLOORPLAN,$(CHECK_ODB),placed)

check_floorplan_gp: place_gp
	$(call CHECK_FLOORPLAN,$(FLOW_RESULTS)/3_place_gp.odb,global)
