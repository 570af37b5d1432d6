# Hand-off constraints of one mode, as the top reads them

set design abalone_dpd
set project [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
source $project/scripts/handoff_corners.tcl

# The port budgets count from the mean clock arrival at the port registers,
# which the SDC finds as a reference pin. With every corner loaded it picks the
# register nearest the mean at each of them, so one file serves the top at
# every corner. With three corners loaded the session warns of the macros'
# shared views (STA-1140) and of XOR and half-adder arcs that the kit's FF RVT
# library has and its SS one lacks (STA-1111). Neither lies on a clock path,
# which is all that the reference pins depend on.
set corners {SS TT FF}
define_corners {*}$corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $corners {
    read_corner_libraries $corner $corner
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
    read_spef -corner $corner $out/${design}_$corner.spef
}

# constraints
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
source $project/constraints/$design.$mode.sdc

# The written file has every value in ps and fF and needs no helper.
set sdc $out/$design.$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc.tmp
file rename -force $sdc.tmp $sdc
puts "handoff_sdc: [file tail $sdc] written"
