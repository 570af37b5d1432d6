# Taps, tree balance and repair after the clock tree

# Hook scripts run inside a procedure, so what our procedures share is global.
set ::pad_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]

# the bare tree, for work on the steps below
write_db $::env(RESULTS_DIR)/4_0_tree.odb

# The roots are padded below, which don't-touch would refuse.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setDoNotTouch 0
    }
}

proc pin_net {pin_name} {
    return [[[ord::get_db_block] findITerm $pin_name] getNet]
}

# divider flops, scan legs and macro clock pins back on
proc tree_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}


foreach entry $::abalone_detached {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root [$block findNet $root_name]
    if {![[$inst getMaster] isBlock]} {
        $iterm connect [pin_net u_clock_reset/u_core_mux/u_mux/Y]
        continue
    }

    # A macro takes the leaf whose driver stands nearest its clock pin.
    lassign [iterm_center $iterm] pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves $root] {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post_cts: no register leaf under $root_name for $inst_name/$pin_name"
    }
    $iterm connect $best
    puts "post_cts: $inst_name/$pin_name on [$best getName], driver [expr {$best_distance / 1000.0}] um away"
}

# Registers left on a trunk
# The tree builder can leave a register on a net that drives the next level's
# buffers, so such a register goes to the leaf of its own tree whose driver
# stands nearest it. u_corr/g_lane[0].u_sched/addr[4] on a level-4 net of the
# clk_half register tree, 50 um from its driver, saw 78 ps of clock slew at TT
# against 60 (run 9).
proc stray_sinks {block max_um} {
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    set leaves {}
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_leaf_(?:\d+_)+(.+)$} [$inst getName] -> root]} {
            dict lappend leaves $root $inst
        }
    }
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![regexp {^clkbuf_(?:\d+_)+(.+)$} [[$driver getInst] getName] -> root]} continue
        set buffers 0
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clkbuf_* [$inst getName]]} {
                incr buffers
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]
                      && ![string match ICG* [[$inst getMaster] getName]]} {
                lappend sinks $iterm
            }
        }
        if {!$buffers || ![dict exists $leaves $root]} continue
        lassign [[$driver getInst] getLocation] dx dy
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
            if {$distance <= $max_um} continue
            set best ""
            foreach leaf [dict get $leaves $root] {
                lassign [$leaf getLocation] lx ly
                set d [expr {abs($x - $lx) + abs($y - $ly)}]
                if {$best eq "" || $d < $best_d} {
                    set best $leaf
                    set best_d $d
                }
            }
            set leaf_net [[$best findITerm Y] getNet]
            $iterm disconnect
            $iterm connect $leaf_net
            incr moved
            puts "post_cts: [[$iterm getInst] getName] from trunk [$net getName] ([format %.1f $distance] um) to leaf [$leaf_net getName] ([format %.1f [expr {$best_d / double($dbu)}]] um)"
        }
    }
    return $moved
}
puts "post_cts: [stray_sinks $block 15.0] registers moved from trunk nets to leaves"

# Each macro's clock pins get a buffer of their own beside them, on the leaf
# just chosen. Without one u_bank1's rclk saw 400 ps of slew after the tree
# (run 6).
source $::env(ABALONE_FLOW)/macro_clocks.tcl
# The reconnections above bypass the estimator, and insert_buffer stops with
# EST-0104 until the parasitics are estimated again.
estimate_parasitics -placement
buffer_macro_clocks post_cts

# arrivals at the slow corner
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A tree's mean arrival at its registers, late side of the slow corner. The early
# side of a divided clock carries the fast corner's delays up to the divider when
# both corners are loaded, so it is left out.
proc slow_mean {clock} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        set times [::clock_arrival::edges $vertex $edge max]
        set key [list $clock slow $edge]
        if {![dict exists $times $key]} continue
        set total [expr {$total + [dict get $times $key]}]
        incr count
    }
    if {!$count} {
        error "post_cts: no slow-corner arrival for $clock"
    }
    return [expr {$total / $count * 1e12}]
}

proc pin_arrival {pin_name clock} {
    sta::worst_slack_cmd max
    set pin [lindex [get_pins $pin_name] 0]
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    set key [list $clock slow rise]
    if {![dict exists $times $key]} {
        error "post_cts: no $clock arrival at $pin_name"
    }
    return [expr {[dict get $times $key] * 1e12}]
}

# Pads a net with buffers until the measured arrival reaches the target. The
# first pad measures the step, the rest go in at once.
# loads: the load pins to move behind the pads, or {} for all of them.
proc pad_until {net_name loads name target measure} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    set start [{*}$measure]
    set now $start
    while {$now < $target - 10.0} {
        if {$added >= 16} {
            error "post_cts: $name still at $now ps after 16 pads, target $target ps"
        }
        set count 1
        if {$added == 1} {
            set step [expr {max($now - $start, 5.0)}]
            set count [expr {max(1, int(($target - $now) / $step + 0.5))}]
        }
        for {set pad 0} {$pad < $count} {incr pad} {
            lassign [[[[$block findNet $net_name] getFirstOutput] getInst] getLocation] x y
            set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            if {[llength $loads]} {
                insert_buffer -buffer_cell $::pad_cell -load_pins [get_pins $loads] -location $location \
                    -buffer_name ${name}_pad -net_name ${name}_net
                set net_name [[pin_net [lindex $loads 0]] getName]
                set loads {}
            } else {
                insert_buffer -buffer_cell $::pad_cell -net $net_name -location $location \
                    -buffer_name ${name}_pad -net_name ${name}_net
            }
            incr added
        }
        estimate_parasitics -placement
        set now [{*}$measure]
    }
    puts [format "post_cts: %s padded with %d buffers, %.1f ps for a target of %.1f" $name $added $now $target]
}

# The scan leg of each divided root gets the delay of the divider stage, so that
# shift mode sees the same offset between trees. Synthesis dropped the RTL's
# stand-in buffers.
foreach divided {half qtr} {
    set mux u_clock_reset/u_${divided}_mux/u_mux
    set target [pin_arrival $mux/A1 clk_$divided]
    set leg [[pin_net $mux/B1] getName]
    pad_until $leg [list $mux/B1] scan_$divided $target [list pin_arrival $mux/B1 clk_core]
}

# clk_core and clk_qtr, which trade 1,898 crossing pairs, end together at the
# later one's mean. clk_core is padded behind its divider taps, so the divided
# roots don't move with it. clk_half, with 413 pairs, is padded up to that mean
# if it ends earlier, and may end later by what its pairs allow, since padding
# clk_core to clk_half's deeper tree would take it past its 350 ps ceiling.
set means [dict create core [slow_mean clk_core]]
foreach divided {half qtr} {
    dict set means $divided [slow_mean clk_$divided]
}
set target [expr {max([dict get $means core], [dict get $means qtr])}]
puts [format "post_cts: means clk_core %.1f, clk_half %.1f, clk_qtr %.1f ps" \
    [dict get $means core] [dict get $means half] [dict get $means qtr]]
set core_root [lindex [root_cells $block {*core_clock_root*}] 0]
set core_input [[$core_root findITerm A] getNet]
pad_until [$core_input getName] [list "[$core_root getName]/A"] core_tree $target [list slow_mean clk_core]
foreach divided {half qtr} {
    set root [[pin_net u_clock_reset/u_${divided}_mux/u_mux/Y] getName]
    pad_until $root {} ${divided}_tree $target [list slow_mean clk_$divided]
}

if {[info exists ::env(ABALONE_CTS_PROBE)]} {
    write_db $::env(RESULTS_DIR)/4_0_probe.odb
    exit 0
}

# The divided trees hold only the cells that divided_trees.tcl placed.
foreach divided {half qtr} {
    set pending [list [[[lindex [root_cells $block [list "*${divided}_clock_root*"]] 0] findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                if {![string match ${divided}_* [$inst getName]]} {
                    error "post_cts: [$inst getName] ($master) on clk_${divided}'s tree net [$net getName] was not placed by divided_trees.tcl"
                }
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
}

# shadow table lead
# Before repair each clk_qtr register that launches into clk_core is padded to
# stand about 30 ps after its latest partner, inside the 40 ps aim of the
# pairs, which covers the hold of the shadow table's one-gate paths into the
# active table. Hold repair would otherwise give each of those 1,898 paths a
# buffer, which filled the region tables to 96% of their cell area and left a
# global-route overflow (run 15).
source $::env(ABALONE_FLOW)/crossing_common.tcl
set lead 30.0
set core [arrivals clk_core]
set wanted {}
set qtr [arrivals clk_qtr]
set pins [crossing_launch_pins clk_qtr [all_registers -clock clk_core -data_pins] $core]
set qtr_wanted 0
dict for {iterm partner} $pins {
    if {![dict exists $qtr $iterm]} continue
    set need [expr {$partner + $lead - [dict get $qtr $iterm]}]
    if {$need > 0} {
        dict set wanted $iterm $need
        incr qtr_wanted
    }
}
puts [format "crossing_pads: %d clk_qtr registers cross to clk_core, %d of them to stand %.0f ps after it" \
    [dict size $pins] $qtr_wanted $lead]

pad_leaf_buffers $wanted $::pad_cell 32.0
estimate_parasitics -placement

# scan links within leaves
source $::env(ABALONE_FLOW)/scan_restitch.tcl
estimate_parasitics -placement

# Repair must neither clone nor resize the roots that the steps above measured.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" || [string match *_pad* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Cells added here and in cts_prepare.tcl, in the same session, join the
# supply nets. The resizer ties its own buffers.
source $::env(ABALONE_FLOW)/supplies.tcl

# port budgets from the built tree, then repair
set ::clock_tree_built 1
source $::env(ABALONE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
