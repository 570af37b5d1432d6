# ECO procs

# OpenRCX with the kit's rules and sign-off's via resistances per cut layer
# (ohms), so that the repair sees the wires that sign-off times. Every loaded
# corner reads the one extraction.
proc eco_extract {spef} {
    set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
    dict for {layer ohms} $cut_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_summary {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    set report $::env(REPORTS_DIR)/eco_electrical_[string map {" " _} $label].rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set handle [open $report]
    set count [regexp -all {VIOLATED} [read $handle]]
    close $handle
    puts "eco: $label: $count slew and capacitance violations, in $report"
}

# The SLVT master of an LVT or RVT cell, which shares its footprint and pins;
# NULL for any other cell.
proc slvt_twin {master_name} {
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
        return [[ord::get_db] findMaster ${stem}SL]
    }
    return NULL
}

# The cells step's edits, one Tcl list a line: "buffer PIN MASTER", a delay
# cell inserted ahead of a load pin, "size INSTANCE OLD NEW", a cell given
# another master, or "split PIN MASTER LOADS", a buffer inserted ahead of a
# group of a net's load pins (LOADS, of which PIN is the first). Names are the
# timer's, so they are written as lists to keep their escapes.
proc eco_read_edits {file} {
    set edits {}
    if {![file exists $file]} {
        return $edits
    }
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} continue
        if {[catch {llength $line} count] ||
            !(([lindex $line 0] eq "buffer" && $count == 3) || ([lindex $line 0] in {size split} && $count == 4))} {
            error "eco_cells: unreadable line in the list of edits: $line"
        }
        lappend edits $line
    }
    close $handle
    return $edits
}

proc eco_write_edits {file edits} {
    set handle [open $file w]
    foreach edit $edits {
        puts $handle $edit
    }
    close $handle
}

# The centre of GROUP, a list of {NAME X Y}
proc group_centre {group} {
    set x 0.0
    set y 0.0
    foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# The origin (dbu) of the run of fill cells nearest to X Y in which a cell of
# WIDTH fits with the detailed placement padding on both sides. Each run is
# given out once a session. A split buffer goes there rather than at the
# centre of its loads, since the legalizer holds every other cell, and in
# run 20's u_table, 96% full, five buffers at their loads' centres found no
# gap (DPL-0036).
proc eco_free_spot {x y width} {
    global eco_fill_runs
    set block [ord::get_db_block]
    if {![info exists eco_fill_runs]} {
        set by_row {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} continue
            set box [$inst getBBox]
            dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
        }
        set eco_fill_runs {}
        dict for {row_y spans} $by_row {
            set run {}
            foreach span [lsort -integer -index 0 $spans] {
                if {[llength $run] && [lindex $span 0] == [lindex $run 1]} {
                    lset run 1 [lindex $span 1]
                } else {
                    if {[llength $run]} {
                        lappend eco_fill_runs [list {*}$run $row_y]
                    }
                    set run $span
                }
            }
            if {[llength $run]} {
                lappend eco_fill_runs [list {*}$run $row_y]
            }
        }
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set pad [expr {$::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) * $site_width}]
    set best -1
    set best_distance 1e18
    for {set i 0} {$i < [llength $eco_fill_runs]} {incr i} {
        lassign [lindex $eco_fill_runs $i] x1 x2 row_y
        if {$x2 - $x1 < $width + 2 * $pad} continue
        set at [expr {min(max($x, $x1 + $pad), $x2 - $pad - $width)}]
        set distance [expr {abs($at - $x) + abs($row_y - $y)}]
        if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
            set spot [list $at $row_y]
        }
    }
    if {$best < 0} {
        error "eco_cells: no run of fill holds a cell $width dbu wide"
    }
    set eco_fill_runs [lreplace $eco_fill_runs $best $best]
    return $spot
}

# Makes edit number INDEX and returns the odb instance that it added or
# changed. A delay cell is named after eco_hold_INDEX and starts at its load's
# origin, a split buffer after eco_split_INDEX in the run of fill nearest to
# the centre of its loads.
proc eco_make_edit {edit index} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    switch [lindex $edit 0] {
        buffer {
            lassign $edit - pin_name master
            set pin [get_pins -quiet $pin_name]
            if {[llength $pin] != 1} {
                error "eco_cells: no pin $pin_name for edit $index"
            }
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            insert_buffer -buffer_cell $master -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_hold_$index -net_name eco_hold_net_$index
            # insert_buffer appends a number to the names, so the buffer is
            # found as the pin's new driver.
            set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
            if {[[$inst getMaster] getName] ne $master} {
                error "eco_cells: insert_buffer left $pin_name driven by [$inst getName]"
            }
        }
        split {
            lassign $edit - pin_name master load_names
            if {[lindex $load_names 0] ne $pin_name} {
                error "eco_cells: $pin_name is not the first load of split edit $index"
            }
            set loads {}
            foreach load_name $load_names {
                set load [get_pins -quiet $load_name]
                if {[llength $load] != 1} {
                    error "eco_cells: [llength $load] pins match $load_name, a load of split edit $index"
                }
                lappend loads $load
            }
            lassign [group_centre [lmap load $loads {list $load {*}[[[sta::sta_to_db_pin $load] getInst] getLocation]}]] x y
            lassign [eco_free_spot $x $y [[[ord::get_db] findMaster $master] getWidth]] x y
            insert_buffer -buffer_cell $master -load_pins $loads \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_split_$index -net_name eco_split_net_$index
            set inst [[[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getFirstOutput] getInst]
            if {[[$inst getMaster] getName] ne $master} {
                error "eco_cells: insert_buffer left $pin_name driven by [$inst getName]"
            }
        }
        size {
            lassign $edit - name original target
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco_cells: no instance $name for edit $index"
            }
            if {[[$inst getMaster] getName] ne $original} {
                error "eco_cells: $name is [[$inst getMaster] getName], the list says $original"
            }
            replace_cell $name $target
        }
    }
    return $inst
}

# The shapes of a routed wire, as {LAYER X1 Y1 X2 Y2} for a segment or a
# patch and {VIA X Y} for a via, where VIA is the odb via. The path iterator
# gives segments and vias but skips the router's patches (RECT), and the
# decoder's getRect takes no arguments from Tcl, so each patch is read from
# the wire's operands after its opcode, relative to the point before it.
proc eco_wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [odb::dbWirePathShape_shape_get $step]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list $via {*}[$shape getViaXY]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
            $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            # the path goes on in the via's other metal
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            lappend shapes [list $layer [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
        }
    }
    return $shapes
}
