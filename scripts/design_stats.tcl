# Starting and placed utilization by region, placed cell count and SLVT share

set project [file dirname [file dirname [file normalize [info script]]]]
set results [file join $project build flow results asap7 abalone_dpd base]
set lines {}
set misses 0

proc say {line} {
    puts $line
    lappend ::lines $line
}

source [file join $project scripts geometry.tcl]

proc box_of {block rect} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    return [list [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] \
        [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
}

# Free area of boxes, where macros and their halos are not free
proc free_area {boxes macros halo} {
    set free 0.0
    foreach box $boxes {
        set free [expr {$free + [overlap $box $box]}]
        foreach macro $macros {
            set free [expr {$free - [overlap $box [grow $macro $halo]]}]
        }
    }
    return $free
}

# Fill, taps and decaps are left out of the cell count, and fill and decaps out of
# the area, since they take whatever room is left
proc filler {master} {
    return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc physical_only {master} {
    return [expr {[filler $master] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL} ||
                  [string match TAPCELL* [$master getName]]}]
}

proc macro_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [box_of $block [$inst getBBox]]
        }
    }
    return $boxes
}

if {[catch {
    # flow settings that the plan reads
    set variables [expr {[info exists ::env(FLOW_VARS)] ? $::env(FLOW_VARS) :
        [file join $project build flow objects asap7 abalone_dpd base vars.tcl]}]
    if {![file exists $variables]} {
        error "no flow variables at $variables"
    }
    set handle [open $variables]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^set env\((MACRO_CHANNEL|RECEIVE_BAND|RECEIVE_REACH|REALTIME_UNITS|TABLE_UNITS|FLOW_REGIONS)\) "(.*)"$} \
                $line -> name value]} {
            set ::env($name) $value
        }
    }
    close $handle

    set start_odb [expr {[info exists ::env(START_ODB)] ? $::env(START_ODB) : [file join $results 2_floorplan.odb]}]
    set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : [file join $results 6_final.odb]}]
    foreach file [list $start_odb $odb] {
        if {![file exists $file]} {
            error "missing $file"
        }
    }

    # floorplan database
    read_db $start_odb
    source [file join $project flow plan.tcl]
    set start [ord::get_db_block]
    set plan [plan_geometry]
    set halo [dict get $plan halo]
    set macros [macro_boxes $start]
    set core [dict get $plan core]
    lassign $core x0 y0 x1 y1
    lassign [dict get $plan column] - - column_x band_y
    lassign [dict get $plan table] - table_y0 - table_y1
    set reach [dict get $plan reach]

    # the regions of the region step, whether or not it fenced them
    set regions [list \
        "real-time column" [list [list $x0 $y0 $column_x $table_y0] [list $x0 $table_y1 $column_x $band_y]] \
            [plan_unit_instances $::env(REALTIME_UNITS)] \
        "region tables" [list [dict get $plan table]] [plan_unit_instances $::env(TABLE_UNITS)] \
        "receive_in" [list [list $x0 $band_y [expr {$x0 + $reach}] $y1]] [plan_port_flops rx_in*] \
        "receive_out" [list [list [expr {$x1 - $reach}] $band_y $x1 $y1]] [plan_port_flops rx_out*]]
    set fenced {}
    foreach region [$start getRegions] {
        lappend fenced [$region getName]
    }

    # starting utilization
    # The flow's figure, as the floorplan check takes it: the synthesized area,
    # macros included, over the whole core.
    set core_area [overlap $core $core]
    set flow_start [expr {[plan_property plan_design_area] / $core_area}]
    set start_cells 0.0
    foreach inst [$start getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![physical_only $master]} {
            set start_cells [expr {$start_cells + [plan_area_um2 $inst]}]
        }
    }
    set core_free [free_area [list $core] $macros $halo]

    # placed database
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $odb
    set placed [[$placed_db getChip] getBlock]
    set cells 0
    set total 0
    set slvt 0
    set vt {}
    set placed_area 0.0
    set inside {}
    foreach {name boxes members} $regions {
        dict set inside $name 0.0
    }
    foreach inst [$placed getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        incr total
        if {[filler $master]} continue
        set box [box_of $placed [$inst getBBox]]
        set area [overlap $box $box]
        set placed_area [expr {$placed_area + $area}]
        foreach {name boxes members} $regions {
            foreach region_box $boxes {
                dict set inside $name [expr {[dict get $inside $name] + [overlap $box $region_box]}]
            }
        }
        if {[physical_only $master]} continue
        incr cells
        set flavour [lindex [split [$master getName] _] end]
        dict incr vt $flavour
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
    if {!$cells} {
        error "no standard cells in $odb"
    }

    say "design_stats: start [file tail $start_odb], placed [file tail $odb]"
    say ""
    say [format "%-34s %s" "starting utilization, flow" [format "%.1f%% (synthesized area with macros over the core, as the floorplan check takes it)" [expr {100 * $flow_start}]]]
    say [format "%-34s %s" "starting utilization, free core" [format "%.1f%% (%.0f um2 of cells over %.0f um2 free of macros and their %.1f um halos)" \
        [expr {100 * $start_cells / $core_free}] $start_cells $core_free $halo]]
    say [format "%-34s %s" "placed utilization, free core" [format "%.1f%% (%.0f um2, taps included, fill and decaps left out)" [expr {100 * $placed_area / $core_free}] $placed_area]]
    say ""
    say [format "%-18s %-7s %9s %8s %8s %8s" region fenced "free um2" members start placed]
    foreach {name boxes members} $regions {
        set free [free_area $boxes $macros $halo]
        set member_area 0.0
        foreach inst $members {
            if {![[$inst getMaster] isBlock]} {
                set member_area [expr {$member_area + [plan_area_um2 $inst]}]
            }
        }
        set region_name [expr {$name eq "real-time column" ? "realtime" : $name eq "region tables" ? "tables" : $name}]
        say [format "%-18s %-7s %9.0f %8d %7.1f%% %7.1f%%" $name [expr {$region_name in $fenced ? "yes" : "no"}] \
            $free [llength $members] [expr {100 * $member_area / $free}] [expr {100 * [dict get $inside $name] / $free}]]
    }
    say "start: the members' cell area in the floorplan database; placed: every cell but fill and decaps inside the region"

    # cell count and threshold voltage
    set estimate 52000
    set limit "not found"
    set limits_file [file join $project signoff abalone_dpd.limits.toml]
    if {[file exists $limits_file]} {
        set handle [open $limits_file]
        regexp -line {^cells\s*=\s*(\d+)} [read $handle] -> limit
        close $handle
    }
    set share [expr {100.0 * $slvt / $cells}]
    set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35}]
    say ""
    say [format "%-34s %d, %.2f of the %d estimate (listed, not held)" "placed standard cells" $cells [expr {double($cells) / $estimate}] $estimate]
    say [format "%-34s %d, with %d fill, tap and decap cells" "all standard cells" $total [expr {$total - $cells}]]
    say [format "%-34s %s" "signoff cell limit" $limit]
    set flavours {}
    foreach flavour [lsort [dict keys $vt]] {
        lappend flavours "$flavour [dict get $vt $flavour]"
    }
    say [format "%-34s %s" "cells by threshold voltage" [join $flavours ", "]]
    set ok [expr {$share <= $slvt_limit}]
    if {!$ok} {
        incr misses
    }
    say [format "%-34s %.1f%% (%d of %d), at most %s%%  %s" "SLVT share" $share $slvt $cells $slvt_limit \
        [expr {$ok ? "ok" : "MISS"}]]
} message]} {
    say "FAIL design_stats could not measure: $message"
    set misses -1
}

set reports [file join $project build reports]
file mkdir $reports
set handle [open [file join $reports design_stats.txt] w]
puts $handle [join $lines "\n"]
close $handle
exit [expr {$misses < 0 ? 2 : ($misses ? 1 : 0)}]
