# ABALONE-DPD on ORFS, asap7

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export ABALONE_FLOW = $(FLOW_DIR)

export PLATFORM    = asap7
export DESIGN_NAME = abalone_dpd

# sources
LANES ?= 1
RTL_FILES ?= $(filter-out %/fakeram%.v %/fakeregfile%.v,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.v)))
export VERILOG_FILES      = $(RTL_FILES)
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE           = $(PROJECT_DIR)/constraints/abalone_dpd.func.sdc
export FLOW_SCAN_EN_FREE  = 1

# macros
MACRO_NAMES = fakeram_256x64 fakeregfile_128x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
# Synthesis maps at the slow corner. Placement and repair see both corners, and
# the macros' typical views serve in each.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# threshold voltages
# LVT comes first, so flops and clock buffers are LVT. SLVT is kept for the
# critical paths, and the floorplan check holds its share to 35% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_SCRIPT            = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc -booth
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 889
export DFF_LIB_FILE            = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS    = 4

# floorplan
# The die stays within one point of utilization of the 38,996 um2 outline that
# was frozen with the RTL (run 14). The prefix adders add 365 um2 of cells, so
# the core is sized at 53.6% to stay inside it.
export CORE_UTILIZATION  = 53.6
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN       = 1
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_CHANNEL     = 18
export RECEIVE_BAND      = 12
export RECEIVE_REACH     = 8
export REALTIME_UNITS    = u_cordic u_region u_datapath u_envelope
export TABLE_UNITS       = u_table
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/plan_measure.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place.tcl
export PIN_LAYERS_ACROSS    = M4 M6
export PIN_LAYERS_UPRIGHT   = M5
export PIN_SPACING          = -corner_avoidance 0.5 -min_distance 0.1
# The receive stages always get their regions. The real-time column and the
# region tables get theirs only with FLOW_REGIONS = 1 (see regions.tcl).
export FLOW_REGIONS        ?= 0
export POST_PDN_TCL         = $(FLOW_DIR)/regions.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# We skip the floorplan's setup repair, which works from wire-load guesses, and
# leave repair to placement, where wires are known. ABC's buffers go instead.
export REMOVE_ABC_BUFFERS = 1

# scan
export SCAN_CHAIN_CLOCKS = clk_core clk_core clk_core clk_half clk_half clk_qtr clk_qtr clk_rx

# placement
export IO_PLACER_H           = $(PIN_LAYERS_ACROSS)
export IO_PLACER_V           = $(PIN_LAYERS_UPRIGHT)
export PLACE_PINS_ARGS       = $(PIN_SPACING)
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/regions_release.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree
# SLVT buffers, BUFx12 where the load allows, and long wires between them, since
# M5 costs little against a buffer stage. The divider flops and the macro clock
# pins come off the roots for the tree and go back on after it.
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_BUF_DISTANCE = 80
export PRE_CTS_TCL  = $(FLOW_DIR)/cts_prepare.tcl
# The SDC is sourced again once the tree is built, so that port budgets follow
# the registers' mean arrival. ORFS has unset SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export ABALONE_SDC            = $(SDC_FILE)
export ABALONE_SHIFT_SDC      = $(PROJECT_DIR)/constraints/abalone_dpd.shift.sdc

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_grt.tcl

# detailed routing
# The detailed router stops after 20 passes, since the last few violations
# were not cleared by later passes, which took 1.5 to 9 minutes each. Runs 6
# and 7 were down to 2 and 4 violations by their 10th and 12th passes and kept
# them to the end.
export DETAILED_ROUTE_END_ITERATION = 20

# finishing
export SKIP_REPORT_METRICS = 1
