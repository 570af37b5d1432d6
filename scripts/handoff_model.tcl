# Hand-off Liberty timing model of one mode at one corner

set design abalone_dpd
set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
source $project/scripts/handoff_corners.tcl

# libraries
# One corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_corner_libraries $corner

# design and parasitics
read_db $::env(HANDOFF_ODB)
read_spef $out/${design}_$corner.spef

# constraints
# write_timing_model counts the clock port's driving cell into every arc, so
# the top would see the block's hold about 25 ps better than flat timing does.
# We read the mode's SDC without its set_driving_cell, and the ports take an
# ideal edge.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
source $project/constraints/$design.$mode.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# model
set library ${design}_${mode}_$corner
write_timing_model -library_name $library -cell_name $design $out/$library.lib.tmp
file rename -force $out/$library.lib.tmp $out/$library.lib
puts "handoff_model: $library.lib written"
