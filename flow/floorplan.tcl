# After the floorplan is initialized

source $::env(ABALONE_FLOW)/plan.tcl
plan_measure
source $::env(ABALONE_FLOW)/scan_swap.tcl
