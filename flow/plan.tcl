# Floorplan rules shared by the floorplan steps and the floorplan check

proc plan_block {} {
    return [ord::get_db_block]
}

proc plan_um {dbu} {
    return [expr {double($dbu) / [[plan_block] getDbUnitsPerMicron]}]
}

proc plan_dbu {microns} {
    return [expr {round($microns * [[plan_block] getDbUnitsPerMicron])}]
}

proc plan_area_um2 {inst} {
    set master [$inst getMaster]
    return [expr {[plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
}

# Instances of the named units, matched on their hierarchical name
proc plan_unit_instances {units} {
    set found {}
    foreach inst [[plan_block] getInsts] {
        set name [$inst getName]
        foreach unit $units {
            if {[string match "$unit/*" $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc plan_cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        if {![[$inst getMaster] isBlock]} {
            set area [expr {$area + [plan_area_um2 $inst]}]
        }
    }
    return $area
}

# Macros by master and instance name
proc plan_macro {master_name pattern} {
    set found {}
    foreach inst [[plan_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "plan: expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Region sizes come from the synthesized areas, which we keep with the database
# before the scan swap changes them. The halo and density go with them, since the
# place stage no longer sees the floorplan's variables.
proc plan_measure {} {
    set block [plan_block]
    set realtime [plan_cell_area [plan_unit_instances $::env(REALTIME_UNITS)]]
    set table [plan_cell_area [plan_unit_instances $::env(TABLE_UNITS)]]
    if {$realtime == 0.0 || $table == 0.0} {
        error "plan: no cells under $::env(REALTIME_UNITS) or $::env(TABLE_UNITS)"
    }
    set design 0.0
    foreach inst [$block getInsts] {
        set design [expr {$design + [plan_area_um2 $inst]}]
    }
    odb::dbDoubleProperty_create $block plan_realtime_area $realtime
    odb::dbDoubleProperty_create $block plan_table_area $table
    odb::dbDoubleProperty_create $block plan_design_area $design
    odb::dbDoubleProperty_create $block plan_halo [lindex $::env(MACRO_PLACE_HALO) 0]
    odb::dbDoubleProperty_create $block plan_density [expr {$::env(CORE_UTILIZATION) / 100.0}]
    puts [format "plan: design %.1f um2, real-time path %.1f um2, region tables %.1f um2" $design $realtime $table]
}

proc plan_property {name} {
    set property [odb::dbDoubleProperty_find [plan_block] $name]
    if {$property eq "NULL"} {
        error "plan: the database has no $name; the floorplan step stores it"
    }
    return [$property getValue]
}

# The plan's geometry in microns
proc plan_geometry {} {
    set block [plan_block]
    set core [$block getCoreArea]
    set x0 [plan_um [$core xMin]]
    set y0 [plan_um [$core yMin]]
    set x1 [plan_um [$core xMax]]
    set y1 [plan_um [$core yMax]]
    set halo [plan_property plan_halo]
    set channel $::env(MACRO_CHANNEL)
    set band $::env(RECEIVE_BAND)
    set density [plan_property plan_density]
    set band_y [expr {$y1 - $band}]

    # real-time column, with the region tables across its middle
    set realtime [plan_property plan_realtime_area]
    set table [plan_property plan_table_area]
    set column_x [expr {$x0 + ($realtime + $table) / $density / ($band_y - $y0)}]
    set table_height [expr {$table / $density / ($column_x - $x0)}]
    set table_y0 [expr {$y0 + ($band_y - $y0 - $table_height) / 2}]
    set table_y1 [expr {$table_y0 + $table_height}]

    # capture macros: two facing pairs on one channel, flush south, east of the column
    set capture_master [[plan_macro fakeram_256x64 *u_cap_ref0*] getMaster]
    set capture_w [plan_um [$capture_master getWidth]]
    set capture_h [plan_um [$capture_master getHeight]]
    set capture_west [expr {$column_x + $halo}]
    set capture_east_col [expr {$capture_west + $capture_w + $channel}]
    set capture_east [expr {$capture_east_col + $capture_w}]
    # One M4 pitch between the pairs leaves 96 nm at the upper macro's lowest
    # pin. The kit's fakeram_256x64 blocks M4 to its edges and its rd_out[0]
    # stands 48 nm above its bottom, so stacked flush that pin is 48 nm from
    # the lower macro's obstruction, where the technology LEF's spacing table
    # wants 72 nm beside wide metal. The detailed router left exactly those two
    # violations in runs 5 to 7.
    set capture_gap 0.048

    # banks: two facing pairs on one channel, flush south and east
    set bank_master [[plan_macro fakeregfile_128x64 *u_bank0*] getMaster]
    set bank_w [plan_um [$bank_master getWidth]]
    set bank_h [plan_um [$bank_master getHeight]]
    set bank_east_col [expr {$x1 - $bank_w}]
    set bank_west [expr {$bank_east_col - $channel - $bank_w}]

    # coefficient macro flush east, just under the receive band
    set coef_master [[plan_macro fakeram7_64x28 *u_coef*] getMaster]
    set coef_w [plan_um [$coef_master getWidth]]
    set coef_h [plan_um [$coef_master getHeight]]

    # what must fit
    if {$capture_east + 2 * $halo > $bank_west} {
        error [format "plan: the capture group ends at %.1f um, past the banks at %.1f um; the real-time column is %.1f um wide" \
            $capture_east $bank_west [expr {$column_x - $x0}]]
    }
    if {$y0 + 2 * $capture_h + $capture_gap + $halo > $band_y || $y0 + 2 * $bank_h + $halo > $band_y - $coef_h - 2 * $halo} {
        error "plan: the macro stacks reach the receive band"
    }

    dict set plan core [list $x0 $y0 $x1 $y1]
    dict set plan halo $halo
    dict set plan band_y $band_y
    dict set plan column [list $x0 $y0 $column_x $band_y]
    dict set plan table [list $x0 $table_y0 $column_x $table_y1]
    dict set plan reach $::env(RECEIVE_REACH)

    dict set plan macro *u_cap_ref0* [list fakeram_256x64 $capture_west $y0 MY]
    dict set plan macro *u_cap_fb0* [list fakeram_256x64 $capture_east_col $y0 R0]
    dict set plan macro *u_cap_ref1* [list fakeram_256x64 $capture_west [expr {$y0 + $capture_h + $capture_gap}] MY]
    dict set plan macro *u_cap_fb1* [list fakeram_256x64 $capture_east_col [expr {$y0 + $capture_h + $capture_gap}] R0]
    dict set plan macro *u_bank0* [list fakeregfile_128x64 $bank_west $y0 MY]
    dict set plan macro *u_bank1* [list fakeregfile_128x64 $bank_east_col $y0 R0]
    dict set plan macro *u_bank2* [list fakeregfile_128x64 $bank_west [expr {$y0 + $bank_h}] MY]
    dict set plan macro *u_bank3* [list fakeregfile_128x64 $bank_east_col [expr {$y0 + $bank_h}] R0]
    dict set plan macro *u_coef* [list fakeram7_64x28 [expr {$x1 - $coef_w}] \
        [expr {$band_y - $halo - $coef_h}] R0]

    # pin ranges along each edge
    dict set plan pins tx [list top $x0 $column_x]
    dict set plan pins clock [list top $column_x $capture_west]
    dict set plan pins axi [list top $capture_east $x1]
    dict set plan pins dac [list bottom $x0 $column_x]
    dict set plan pins feedback [list bottom [expr {$capture_west + $capture_w}] $capture_east_col]
    dict set plan pins test [list bottom [expr {$capture_east + $halo}] [expr {$bank_west - $halo}]]
    dict set plan pins rx_in [list left $band_y $y1]
    dict set plan pins rx_out [list right $band_y $y1]
    return $plan
}

# Flops that a port reaches through nothing but inverters and buffers, with those
# cells: forward from an input port, back from an output port.
proc plan_is_repeater {inst} {
    return [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]
}

proc plan_port_flops {port_pattern} {
    set found {}
    foreach bterm [[plan_block] getBTerms] {
        if {![string match $port_pattern [$bterm getName]]} continue
        set net [$bterm getNet]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list $net]
        for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isSequential]} {
                        lappend found $inst
                    } elseif {[plan_is_repeater $inst]} {
                        lappend found $inst
                        set onward [expr {$input ? [$inst getFirstOutput] : [$inst getFirstInput]}]
                        if {$onward ne "NULL" && [$onward getNet] ne "NULL"} {
                            lappend next [$onward getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [lsort -unique $found]
}

# The divider flops drive the kit buffers that carry clk_half and clk_qtr, at
# most a few inverters or buffers away.
proc plan_divider_flops {} {
    set found {}
    foreach inst [[plan_block] getInsts] {
        set name [$inst getName]
        if {![string match *u_half_buf $name] && ![string match *u_qtr_buf $name]} continue
        set net [[$inst findITerm A] getNet]
        for {set level 0} {$level < 3} {incr level} {
            set driver [[$net getFirstOutput] getInst]
            if {[[$driver getMaster] isSequential]} {
                lappend found $driver
                break
            }
            set net [[$driver getFirstInput] getNet]
        }
    }
    if {[llength $found] != 2} {
        error "plan: expected the two divider flops, found [llength $found]"
    }
    return $found
}
