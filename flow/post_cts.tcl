# After the clock tree: port budgets from the built tree, then repair

set ::clock_tree_built 1
source $::env(ABALONE_SDC)
log_cmd estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
