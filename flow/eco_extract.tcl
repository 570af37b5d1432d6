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
# cell inserted ahead of a load pin, or "size INSTANCE OLD NEW", a cell given
# another master. Names are the timer's, so they are written as lists to keep
# their escapes.
proc eco_read_edits {file} {
    set edits {}
    if {![file exists $file]} {
        return $edits
    }
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} continue
        if {[catch {llength $line} count] ||
            !(([lindex $line 0] eq "buffer" && $count == 3) || ([lindex $line 0] eq "size" && $count == 4))} {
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

# Makes edit number INDEX and returns the odb instance that it added or
# changed. A buffer is named after eco_hold_INDEX and starts at its load's
# origin.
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
