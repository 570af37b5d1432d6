# Shift-mode hold at the output ports once more, with one corner loaded

set ::env(CORNERS) $::env(ABALONE_HOLD_CORNER)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABALONE_HOLD_IN)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source $::env(ABALONE_SHIFT_SDC)
# The output ports ask for 40 ps of hold more than the SDC does. The shift
# SDC's port budgets count from a register near scan_clk's mean arrival, which
# this stage's estimate places near 503 ps and the routed database at 536 ps,
# since routing lengthens the trees. Repaired with both corners loaded, 42
# rx_out ports missed hold by 4.0 ps at SS in sign-off (run 6).
set output_ports [concat [get_ports {scan_out[*]}] $functional_outputs]
set_output_delay {*}$scan_outside -min -40 $output_ports

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_checks -path_delay min -to $output_ports -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_checks -path_delay min -to $output_ports -digits 1
report_worst_slack -min -digits 1

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Cells added here join the supply nets.
source $::env(ABALONE_FLOW)/supplies.tcl

write_db $::env(RESULTS_DIR)/$::env(ABALONE_HOLD_OUT)
