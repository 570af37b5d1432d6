# Placement regions for the real-time column, the region tables and the receive pipe

source $::env(ABALONE_FLOW)/plan.tcl
set plan [plan_geometry]
set block [ord::get_db_block]

# Members must stay inside their region; other cells may still use it.
proc make_region {name boxes insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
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
lassign [dict get $plan column] x0 y0 column_x band_y
lassign [dict get $plan table] - table_y0 - table_y1
make_region realtime [list [list $x0 $y0 $column_x $table_y0] [list $x0 $table_y1 $column_x $band_y]] \
    [plan_unit_instances $::env(REALTIME_UNITS)]
make_region tables [list [dict get $plan table]] [plan_unit_instances $::env(TABLE_UNITS)]

# receive pipe: stage one at the west pins, stage two at the east pins
lassign [dict get $plan core] x0 - x1 y1
set reach [dict get $plan reach]
make_region receive_in [list [list $x0 $band_y [expr {$x0 + $reach}] $y1]] [plan_port_flops rx_in*]
make_region receive_out [list [list [expr {$x1 - $reach}] $band_y $x1 $y1]] [plan_port_flops rx_out*]
