# Synthesized areas that size the core and the regions

source $::env(ABALONE_FLOW)/plan.tcl
plan_measure
