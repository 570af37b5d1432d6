# Synthesis for ABALONE-DPD, after ORFS's canonicalize step

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# registers kept apart
# Registers with equal next states stay separate, so that every RTL register has
# a partner of its own name for sign-off's RTL comparison. Merged, the sign bit of
# sample_stage0 went into fold_stage0 and the duplicated sign bits of the term
# registers into their neighbours, and 228 registers behind them compared as
# different. Keeping them costs 76 flops. Constant registers still go.
yosys proc
setattr -set keep 1 t:*dff*

# hierarchy
# Every unit keeps its module, so that cells carry the unit's instance name into
# the floorplan and the region sizes can be read from the netlist.
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)

# adders of the clk_core units
# Their sums sit on the 889 ps paths. A Kogge-Stone carry tree there was 100 ps
# faster than the ripple chain that ABC restructures, for a sixth more adder cells.
techmap -map +/techmap.v -map +/choices/kogge-stone.v \
    cordic_vector phasor pd_datapath region_unit region_table capture_unit

# memories must all be macros
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
    --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# fine mapping
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge

if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
    extract_fa
    techmap -map $::env(ADDER_MAP_FILE)
    techmap
    opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# register names
splitnets
yosys rename -wire t:*DFF*

# clock gates
# Enables of a few registers or more become kit clock gates. Their SE pin is tied
# low here and joined to scan_en by the scan swap after floorplan.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero

# logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
