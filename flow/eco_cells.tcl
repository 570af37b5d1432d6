# Cell ECO decisions in one mode at one corner

source $::env(ABALONE_FLOW)/eco_session.tcl

# edits of the sessions before
# The new nets take placement estimates and every other net the extraction,
# so the estimate comes first and the extraction is read over it.
set edits_file $::env(RESULTS_DIR)/$::env(ABALONE_ECO_EDITS)
set edits [eco_read_edits $edits_file]
estimate_parasitics -placement
set buffers {}
set index 0
foreach edit $edits {
    set inst [eco_make_edit $edit [incr index]]
    if {[lindex $edit 0] eq "buffer"} {
        dict set buffers [lindex $edit 1] $inst
    }
}
set spef $::env(RESULTS_DIR)/$::env(ABALONE_ECO_SPEF)
if {[file exists $spef]} {
    read_spef -corner $corner $spef
} else {
    eco_extract $spef
}
puts "eco_cells: $mode, $corner corner, [llength $edits] edits from the sessions before"
eco_summary "$mode $corner before cell edits"

# slack aims (ps)
# An endpoint under the trigger is repaired up to the aim, which leaves room
# for the rerouted nets. ABALONE_ECO_SETUP_TRIGGER may raise the setup trigger,
# to see cells sized in a test. Hold triggers at 2 ps, since this extraction
# can read a little above sign-off (+0.2 against +0.159 ps in run 14e).
set hold_trigger 2.0
set hold_aim 5.0
set setup_trigger [expr {[info exists ::env(ABALONE_ECO_SETUP_TRIGGER)] ? $::env(ABALONE_ECO_SETUP_TRIGGER) : 0.0}]
set setup_aim [expr {$setup_trigger + 5.0}]
set delay_cells {}
foreach vt {L R} {
    foreach size {1 2 3 4} {
        lappend delay_cells HB${size}xp67_ASAP7_75t_$vt
    }
}

proc pin_slack {pin_name min_max} {
    set paths [find_timing_paths -to [get_pins $pin_name] -path_delay $min_max -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# the slack at the pin with each delay cell in turn, as {cell slack} pairs
proc try_cells {inst pin_name min_max cells} {
    set results {}
    foreach cell $cells {
        replace_cell [$inst getName] $cell
        lappend results [list $cell [pin_slack $pin_name $min_max]]
    }
    return $results
}

# Of {cell slack} pairs, the one with the least slack at or above the aim, or
# else the one with the most slack
proc pick_cell {results aim} {
    set meeting {}
    foreach result $results {
        if {[lindex $result 1] >= $aim} {
            lappend meeting $result
        }
    }
    if {[llength $meeting]} {
        return [lindex [lsort -real -index 1 $meeting] 0]
    }
    return [lindex [lsort -real -index 1 $results] end]
}

proc edit_index {edits kind name} {
    for {set i 0} {$i < [llength $edits]} {incr i} {
        if {[lindex $edits $i 0] eq $kind && [lindex $edits $i 1] eq $name} {
            return $i
        }
    }
    return -1
}

# LOADS, as {NAME X Y} lists, cut into COUNT groups by halving along the
# longer side of their bounding box
proc split_groups {loads count} {
    if {$count <= 1 || [llength $loads] <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $loads] * $first / double($count)))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# The wider masters of MASTER's family (same function, drive flavour,
# threshold voltage and pins) that DONT_USE_CELLS allows, in library order
proc wider_masters {master} {
    if {![regexp {^(.*)x([0-9p]+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> family drive flavor vt]} {
        return {}
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set wider {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {![regexp "^${family}x(\[0-9p\]+)${flavor}_ASAP7_75t_${vt}\$" $name] ||
                [$other getWidth] <= [$master getWidth] ||
                [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
            set barred 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                lappend wider $other
            }
        }
    }
    return $wider
}

# the narrowest of them, or "" if none
proc wider_master {master} {
    set best ""
    foreach other [wider_masters $master] {
        if {$best eq "" || [$other getWidth] < [$best getWidth]} {
            set best $other
        }
    }
    return [expr {$best eq "" ? "" : [$best getName]}]
}

# the buffer that drives each split-off group of loads
set split_buffer BUFx4_ASAP7_75t_L

# hold at the fast corner
# Endpoints are read before the first edit, which leaves the timer's paths stale.
if {$corner eq "fast"} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max $hold_trigger \
            -group_path_count 1000 -endpoint_path_count 1] {
        set iterm [sta::sta_to_db_pin [[$end path] pin]]
        if {$iterm eq "NULL"} {
            puts "eco_cells: hold at port [get_full_name [[$end path] pin]] is left alone"
            continue
        }
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach pin_name [lsort -unique $pins] {
        set before [pin_slack $pin_name min]
        if {[dict exists $buffers $pin_name]} {
            set inst [dict get $buffers $pin_name]
            set at [edit_index $edits buffer $pin_name]
        } else {
            set edit [list buffer $pin_name [lindex $delay_cells 0]]
            lappend edits $edit
            set at [expr {[llength $edits] - 1}]
            set inst [eco_make_edit $edit [llength $edits]]
            dict set buffers $pin_name $inst
        }
        # the least delay that reaches the aim, or else the most
        set results [try_cells $inst $pin_name min $delay_cells]
        puts "eco_cells: hold at $pin_name with each delay cell (ps): [lmap result $results {format {%s %.1f} {*}$result}]"
        set best [pick_cell $results $hold_aim]
        if {[lindex $best 1] < $hold_aim} {
            puts [format "eco_cells: %s reaches only %.1f ps of hold with the slowest delay cell" $pin_name [lindex $best 1]]
        }
        replace_cell [$inst getName] [lindex $best 0]
        lset edits $at 2 [lindex $best 0]
        puts [format "eco_cells: hold at %s %.1f ps; %s ahead of it gives %.1f ps" \
            $pin_name $before [lindex $best 0] [lindex $best 1]]
    }
}

# setup at the slow corner
if {$corner eq "slow"} {
    dict for {pin_name inst} $buffers {
        set slack [pin_slack $pin_name max]
        if {$slack == 1e9} {
            puts "eco_cells: no setup path ends at $pin_name"
            continue
        }
        if {$slack >= $setup_aim} {
            puts [format "eco_cells: setup at %s behind %s is %.1f ps" $pin_name [[$inst getMaster] getName] $slack]
            continue
        }
        # the most delay that keeps the setup aim, or else the least
        set current [[$inst getMaster] getName]
        set results [try_cells $inst $pin_name max $delay_cells]
        puts "eco_cells: setup at $pin_name with each delay cell (ps): [lmap result $results {format {%s %.1f} {*}$result}]"
        set best [pick_cell $results $setup_aim]
        replace_cell [$inst getName] [lindex $best 0]
        lset edits [edit_index $edits buffer $pin_name] 2 [lindex $best 0]
        puts [format "eco_cells: setup at %s was %.1f ps behind %s; %s gives %.1f ps" \
            $pin_name $slack $current [lindex $best 0] [lindex $best 1]]
    }

    # Sizing up: each cell on a path that misses, from the endpoint back,
    # takes the wider cell of its family (same function, threshold voltage
    # and pins) that helps the endpoint most, until the endpoint reaches the
    # aim. Registers, clock cells, macros and the delay cells keep theirs. The
    # flow's repair_timing is not used here: on a routed database read from
    # disk it stopped in the global router's callbacks (SIGSEGV in
    # addDirtyNet), which this session never started.
    set ends {}
    foreach end [find_timing_paths -path_delay max -slack_max $setup_trigger \
            -group_path_count 1000 -endpoint_path_count 1] {
        set cells {}
        foreach pin [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} break
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [lsearch -exact $cells $inst] < 0} {
                lappend cells $inst
            }
        }
        set iterm [sta::sta_to_db_pin [[$end path] pin]]
        if {$iterm ne "NULL"} {
            lappend ends [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $cells]
        }
    }
    set sized {}
    foreach end $ends {
        lassign $end pin_name cells
        set slack [pin_slack $pin_name max]
        set start $slack
        foreach inst $cells {
            if {$slack >= $setup_aim} break
            set master [$inst getMaster]
            if {[$inst isDoNotTouch] || [$master isBlock] || [$inst findITerm CLK] ne "NULL" ||
                [lsearch -exact [dict values $buffers] $inst] >= 0} continue
            set original [$master getName]
            set best $original
            set best_slack $slack
            foreach other [wider_masters $master] {
                set name [$other getName]
                replace_cell [$inst getName] $name
                set trial [pin_slack $pin_name max]
                if {$trial > $best_slack + 0.1} {
                    set best $name
                    set best_slack $trial
                }
            }
            replace_cell [$inst getName] $best
            if {$best ne $original} {
                set slack $best_slack
                if {[set at [edit_index $edits size [$inst getName]]] >= 0} {
                    lset edits $at 3 $best
                } else {
                    lappend edits [list size [$inst getName] $original $best]
                }
                dict set sized [$inst getName] 1
            }
        }
        puts [format "eco_cells: setup at %s %.1f ps; %.1f ps after sizing" $pin_name $start $slack]
    }
    puts "eco_cells: [dict size $sized] cells sized up for setup"

    # Slew and capacitance: a net with a pin over its slew or capacitance
    # limit has its loads split into groups by place, of about 24 loads each.
    # The group nearest the driver stays on it, and each other group gets a
    # buffer at its centre. On the lower metals of this kit a routed net's
    # resistance sets the slew: the routed u_table reset fan-out of run 20,
    # 82 loads on one BUFx10, had 100 ps of wire delay over 9 um and 418 ps of
    # slew at SS against the 320 allowed, with 126 ps at its driver.
    set report $::env(REPORTS_DIR)/eco_electrical_${mode}_slow_split.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set split_nets {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            error "eco_cells: no single pin $name from the report of violations"
        }
        set db_net [[sta::sta_to_db_pin $pin] getNet]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
            puts "eco_cells: $name is on no signal net and is left alone"
            continue
        }
        dict set split_nets [$db_net getName] $db_net
    }
    set splits 0
    dict for {net_name db_net} $split_nets {
        set driver [$db_net getFirstOutput]
        if {$driver eq "NULL"} {
            puts "eco_cells: $net_name has no cell driver and is left alone"
            continue
        }
        if {[string match *eco_split_* [[$driver getInst] getName]]} {
            puts "eco_cells: $net_name is a split net already and is left alone"
            continue
        }
        # A net split in an earlier session keeps the extraction of its whole
        # route here, which its rerouting replaces, so the check judges it.
        set source 0
        foreach iterm [$db_net getITerms] {
            if {[string match *eco_split_* [[$iterm getInst] getName]]} {
                set source 1
            }
        }
        if {$source} {
            puts "eco_cells: $net_name feeds split buffers already and is left to the check"
            continue
        }
        set loads {}
        foreach iterm [$db_net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
            }
        }
        if {[llength $loads] <= 24} {
            # too few loads to split: the driver takes the next wider cell of its family
            set inst [$driver getInst]
            set original [[$inst getMaster] getName]
            set wider [wider_master [$inst getMaster]]
            if {$wider eq "" || [$inst isDoNotTouch] || [dict exists $sized [$inst getName]]} {
                puts "eco_cells: $net_name, [llength $loads] loads on [$inst getName] ($original), has no wider cell to take and is left alone"
                continue
            }
            lappend edits [list size [$inst getName] $original $wider]
            eco_make_edit [lindex $edits end] [llength $edits]
            dict set sized [$inst getName] 1
            incr splits
            puts "eco_cells: $net_name, [llength $loads] loads on [$inst getName], which goes from $original to $wider"
            continue
        }
        set groups [split_groups $loads [expr {int(ceil([llength $loads] / 24.0))}]]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set nearest -1
        set nearest_distance 1e18
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [group_centre [lindex $groups $i]] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance < $nearest_distance} {
                set nearest $i
                set nearest_distance $distance
            }
        }
        for {set i 0} {$i < [llength $groups]} {incr i} {
            if {$i == $nearest} continue
            set names [lmap load [lindex $groups $i] {lindex $load 0}]
            set edit [list split [lindex $names 0] $split_buffer $names]
            lappend edits $edit
            eco_make_edit $edit [llength $edits]
            incr splits
        }
        puts "eco_cells: $net_name, [llength $loads] loads on [[$driver getInst] getName], split into [llength $groups] groups"
    }
    puts "eco_cells: $splits split buffers and drivers sized for slew and capacitance"
}

# Only the list is written, and eco_cells_apply.tcl makes the edits on the
# database as routed, because this session's extraction drops the router's
# patches.
eco_write_edits $edits_file $edits
set buffer_count [llength [lsearch -all -index 0 $edits buffer]]
set split_count [llength [lsearch -all -index 0 $edits split]]
puts "eco_cells: $mode $corner: [llength $edits] edits listed, $buffer_count delay cells,\
    [expr {[llength $edits] - $buffer_count - $split_count}] sizes and $split_count split buffers"
eco_summary "$mode $corner after cell edits"
