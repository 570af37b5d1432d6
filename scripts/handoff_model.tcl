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
# write_timing_model sets the SDC's derates aside while it measures, so the
# model carries no OCV and no macro derate. The top's own derate on the
# block's arcs stands in for them.
set library ${design}_${mode}_$corner
write_timing_model -library_name $library -cell_name $design $out/$library.lib.full

# The database's VDD and VSS ports come out as plain inputs of no
# capacitance. We leave them out, so that the model's pins are the netlist's
# ports. The supplies are in the abstract.
set input [open $out/$library.lib.full]
set output [open $out/$library.lib.tmp w]
set skip 0
foreach line [split [string trimright [read $input] "\n"] "\n"] {
    if {[regexp {^\s*pin\("?(VDD|VSS)"?\)\s*\{\s*$} $line]} {
        set skip 1
    } elseif {$skip} {
        if {[regexp {^\s*\}\s*$} $line]} {
            set skip 0
        } elseif {[string match "*\{*" $line]} {
            error "handoff_model: the $library model gives a supply pin timing groups"
        }
    } else {
        puts $output $line
    }
}
close $input
close $output
file delete $out/$library.lib.full
file rename -force $out/$library.lib.tmp $out/$library.lib
puts "handoff_model: $library.lib written"
