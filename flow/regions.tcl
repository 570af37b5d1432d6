# Placement regions for the real-time column, the region tables and the receive pipe

source $::env(ABALONE_FLOW)/plan.tcl
set plan [plan_geometry]

# Members must stay inside their region. An exclusive region also keeps other
# cells out, which the region tables and the receive stages need to keep their
# sized area.
proc make_region {name type boxes insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [plan_dbu $x0] [plan_dbu $y0] [plan_dbu $x1] [plan_dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "regions: %s holds %d instances" $name [llength $insts]]
}

# real-time column, around the region tables
# These two come only with FLOW_REGIONS = 1, since at 130,000 cells global
# placement did not converge with them (overflow held at 0.83 in the real-time
# region after 10,000 iterations, run 2a).
lassign [dict get $plan column] x0 y0 column_x band_y
lassign [dict get $plan table] - table_y0 - table_y1
if {$::env(FLOW_REGIONS)} {
    make_region realtime INCLUSIVE [list [list $x0 $y0 $column_x $table_y0] [list $x0 $table_y1 $column_x $band_y]] \
        [plan_unit_instances $::env(REALTIME_UNITS)]
    make_region tables EXCLUSIVE [list [dict get $plan table]] [plan_unit_instances $::env(TABLE_UNITS)]
}

# receive pipe: stage one at the west pins, stage two at the east pins
lassign [dict get $plan core] x0 - x1 y1
set reach [dict get $plan reach]
make_region receive_in EXCLUSIVE [list [list $x0 $band_y [expr {$x0 + $reach}] $y1]] [plan_port_flops rx_in*]
make_region receive_out EXCLUSIVE [list [list [expr {$x1 - $reach}] $band_y $x1 $y1]] [plan_port_flops rx_out*]
