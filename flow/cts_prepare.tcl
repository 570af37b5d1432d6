# Clock roots and taps before the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clones of the clock muxes
# Timing repair during placement cloned a test mux, which would give its clock two
# roots. The clone's loads go back to the original.
foreach inst [$block getInsts] {
    if {![regexp {^clone_\d+_(.*u_mux)$} [$inst getName] -> original_name]} continue
    set original [$block findInst $original_name]
    set target [[$original findITerm Y] getNet]
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $target
    }
    set clone_name [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    puts "cts_prepare: clone $clone_name removed"
}

# roots at the ports
# Each test mux goes beside its functional clock's port, and the dividers, their
# buffers and the divided muxes beside the clk_core mux, so that no root wire
# crosses the die ahead of a tree. They are fixed once legal.
proc port_location {block name} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc root_cells {block patterns} {
    set found {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

set core [$block getCoreArea]
set core_cells [root_cells $block {u_clock_reset/u_core_mux/* u_clock_reset/u_half_mux/* u_clock_reset/u_qtr_mux/*
    u_clock_reset/half_divider* u_clock_reset/qtr_divider* u_clock_reset/u_half_buf u_clock_reset/u_qtr_buf}]
set rx_cells [root_cells $block {u_clock_reset/u_rx_mux/*}]
if {[llength $core_cells] != 10 || [llength $rx_cells] != 2} {
    error "cts_prepare: found [llength $core_cells] clk_core root cells and [llength $rx_cells] clk_rx root cells"
}

# The dividers' output inverters join them.
foreach name {u_clock_reset/u_half_buf u_clock_reset/u_qtr_buf} {
    set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
        lappend core_cells [$driver getInst]
    }
}

# The divider flops' own next-state gates join them, so that the far end of a
# long wire doesn't load the clock path.
foreach inst [root_cells $block {u_clock_reset/half_divider* u_clock_reset/qtr_divider*}] {
    set neighbours [list [[[$inst findITerm D] getNet] getFirstOutput]]
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        lappend neighbours $iterm
    }
    foreach iterm $neighbours {
        set cell [$iterm getInst]
        if {[$cell getName] ne [$inst getName] && [lsearch -exact $core_cells $cell] < 0} {
            lappend core_cells $cell
        }
    }
}

# The clock path through the roots gets fast cells: SLVT muxes, and a strong
# divider flop, inverter and buffer, whose names the SDC keeps.
proc resize {inst master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "cts_prepare: no master $master_name"
    }
    $inst swapMaster $master
}
foreach inst [concat $core_cells $rx_cells] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        AO22x2_* { resize $inst AO22x2_ASAP7_75t_SL }
        DFFHQN*  { resize $inst DFFHQNx3_ASAP7_75t_SL }
        BUFx2_*  { resize $inst BUFx4_ASAP7_75t_SL }
    }
}
foreach name {u_clock_reset/u_half_buf u_clock_reset/u_qtr_buf} {
    set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
        resize [$driver getInst] INVx3_ASAP7_75t_SL
    }
}

lassign [port_location $block clk_core] core_x -
set core_y [expr {[$core yMax] - 2 * $dbu}]
set rx_x [expr {[$core xMin] + 10 * $dbu}]
lassign [port_location $block clk_rx] - rx_y
set rx_y [expr {min($rx_y, [$core yMax] - 2 * $dbu)}]
foreach inst $core_cells {
    $inst setLocation $core_x $core_y
    $inst setPlacementStatus PLACED
}
foreach inst $rx_cells {
    $inst setLocation $rx_x $rx_y
    $inst setPlacementStatus PLACED
}

# scan_clk enters on the south edge and reaches the muxes on the north, so it
# gets a strong buffer at its port.
lassign [port_location $block scan_clk] scan_x scan_y
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net scan_clk -buffer_name scan_clk_root -net_name scan_clk_net \
    -location [list [expr {$scan_x / double($dbu)}] [expr {([$core yMin] + 2 * $dbu) / double($dbu)}]]
lappend core_cells {*}[root_cells $block {*scan_clk_root*}]

# test_mode reaches the same muxes and is under case analysis, which the flow's
# port buffering skips, so it gets its own buffer too.
lassign [port_location $block test_mode] test_x test_y
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net test_mode -buffer_name test_mode_root -net_name test_mode_net \
    -location [list [expr {$test_x / double($dbu)}] [expr {([$core yMin] + 2 * $dbu) / double($dbu)}]]

# Each port buffer drives the long wire north to a buffer beside each group of
# muxes, the clk_rx mux in the west and the other three at clk_core. A wire
# that ended on the mux pins gave 836 ps of slew on test_mode and 518 ps on
# scan_clk at the clk_rx mux (run 5), against a limit of 320.
proc split_at_groups {block port_buffer cell name groups} {
    set dbu [$block getDbUnitsPerMicron]
    set net [[$port_buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set nearest ""
        set nearest_distance 0
        dict for {group location} $groups {
            lassign $location gx gy
            set distance [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $group
                set nearest_distance $distance
            }
        }
        dict lappend loads $nearest "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[dict size $loads] != 2} {
        error "cts_prepare: $name reaches [dict size $loads] mux groups, not 2"
    }
    dict for {group pins} $loads {
        lassign [dict get $groups $group] gx gy
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
            -location [list [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]] \
            -buffer_name ${name}_${group}_side -net_name ${name}_${group}_net
        puts "cts_prepare: $name to the $group muxes through its own buffer: $pins"
        # A wire over 150 um gets a repeater halfway, since the 340 um from
        # the port buffers to the clk_rx mux group gave 552 ps of slew at the
        # group's buffers without one (run 6), against 320.
        lassign [$port_buffer getLocation] px py
        if {abs($px - $gx) + abs($py - $gy) > 150 * $dbu} {
            set side [lindex [root_cells $block [list "*${name}_${group}_side*"]] 0]
            set mid [list [expr {($px + $gx) / 2.0 / $dbu}] [expr {($py + $gy) / 2.0 / $dbu}]]
            insert_buffer -buffer_cell $cell -load_pins [get_pins "[$side getName]/A"] -location $mid \
                -buffer_name ${name}_${group}_repeater -net_name ${name}_${group}_far
            puts "cts_prepare: $name to the $group muxes through a repeater at $mid um"
        }
    }
}
set mux_groups [dict create core [list $core_x $core_y] rx [list $rx_x $rx_y]]
split_at_groups $block [lindex [root_cells $block {scan_clk_root*}] 0] BUFx12_ASAP7_75t_L scan_clk $mux_groups
split_at_groups $block [lindex [root_cells $block {test_mode_root*}] 0] BUFx4_ASAP7_75t_L test_mode $mux_groups

# taps off the roots
# The tree builder would make the divider flops, the scan legs of the divided
# muxes and the macros ordinary sinks. We take them off here and hang them back
# on after the tree, the dividers and scan legs on the clk_core root ahead of
# the tree and the macros on a leaf of their domain's register tree.
set ::abalone_detached {}
foreach inst $core_cells {
    set name [$inst getName]
    if {[string match *divider* $name]} {
        set pin [$inst findITerm CLK]
    } elseif {[string match *_mux/u_mux $name] && ![string match *u_core_mux* $name]} {
        set pin [$inst findITerm B1]
    } else {
        continue
    }
    lappend ::abalone_detached [list $name [[$pin getMTerm] getName] [[$pin getNet] getName]]
    $pin disconnect
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]]} continue
        lappend ::abalone_detached [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts_prepare: [llength $::abalone_detached] clock pins taken off their roots"
if {[llength $::abalone_detached] != 17} {
    error "cts_prepare: expected 4 root taps and 13 macro clock pins"
}

# root drivers
# A mux can't drive the wire to the middle of the die, where the tree builder puts
# its first buffer, so each mux gets a strong buffer beside it. The taps stay on
# the mux's own output.
foreach mux {core half qtr rx} {
    set inst [$block findInst u_clock_reset/u_${mux}_mux/u_mux]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [[[$inst findITerm Y] getNet] getName] \
        -buffer_name ${mux}_clock_root -net_name ${mux}_clock_mux \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The root cells are legalized in place and fixed. Don't-touch keeps the tree
# builder from cloning a mux, which would split its tree in two.
detailed_placement
foreach inst [concat $core_cells $rx_cells [root_cells $block {*clock_root* test_mode_root* *_side* *_repeater*}]] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    puts "cts_prepare: [$inst getName] at [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]"
}

# Clock gates
# The tree builder starts each gated tree at its gate, so a weak gate delays every
# register behind it and the delay buffers that balance the rest.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "cts_prepare: $gates clock gates now [$gate_master getName]"

# Clock wires are estimated on M5, where the tree runs, rather than at the
# platform's average of the lower layers.
set_wire_rc -clock -layer M5

# the divided clocks' own trees
source $::env(ABALONE_FLOW)/divided_trees.tcl
