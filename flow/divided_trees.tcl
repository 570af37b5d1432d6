# clk_half and clk_qtr trees, built before the tree builder runs

set divided_leaf_sinks 24
set divided_gate_sinks 160

# A leaf group also splits while it spans more than 30 um (half perimeter),
# since 23 registers over 57 x 43 um gave 59 ps of clock-pin slew at TT behind
# a BUFx12 with estimated wires, against sign-off's 60.
set divided_leaf_span 30.0

# clk_half's sinks reach from the capture macros to the banks on the east edge,
# up to 170 um from its root, so one mid at their centre drives every tap and
# gate and each branch starts equally far from it. clk_qtr's 64 gates need
# seven mids, which its root drives directly.
set divided_tap_loads {half 10 qtr 8}
set divided_mid_loads {half 16 qtr 10}
set divided_leaf_cell BUFx12_ASAP7_75t_SL
set divided_tap_cell BUFx12_ASAP7_75t_SL
set divided_mid_cell BUFx16f_ASAP7_75t_SL

# A bank's write and read clocks share one buffer, about 50 fF with the wire,
# which gave 66 ps of slew at SS behind a BUFx12.
set divided_macro_cell BUFx16f_ASAP7_75t_SL

proc item_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items {key x y} into count groups of nearly equal size, halving along the
# longer side each time.
proc split_items {items count} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set left_count [expr {$count / 2}]
    set cut [expr {int(round([llength $items] * double($left_count) / $count))}]
    return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $left_count] \
        [split_items [lrange $sorted $cut end] [expr {$count - $left_count}]]]
}

proc span {group} {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc group_items {items limit {max_span 0}} {
    set groups [split_items $items [expr {max(1, int(ceil([llength $items] / double($limit))))}]]
    if {$max_span <= 0} {
        return $groups
    }
    set bounded {}
    while {[llength $groups]} {
        set group [lindex $groups 0]
        set groups [lrange $groups 1 end]
        if {[llength $group] > 1 && [span $group] > $max_span} {
            lappend groups {*}[split_items $group 2]
        } else {
            lappend bounded $group
        }
    }
    return $bounded
}

proc centre {group} {
    set x 0.0
    set y 0.0
    foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
}

# One buffer for each group of items, between the items' net and them. Returns the
# new buffers' input pins as items.
set ::divided_count 0
proc buffer_groups {groups cell name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    set inputs {}
    foreach group $groups {
        set index [incr ::divided_count]
        set buffer [odb::dbInst_create $block $master ${name}_$index]
        set net [odb::dbNet_create $block ${name}_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[lindex $group 0 0] getNet]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $net
        }
        lassign [centre $group] x y
        $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        lappend inputs [list $input {*}[item_location $input]]
    }
    return $inputs
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc as_items {iterms} {
    return [lmap iterm $iterms {list $iterm {*}[item_location $iterm]}]
}

set block [ord::get_db_block]
set ::divided_nets {}
foreach divided {half qtr} {
    set root_buffer [lindex [root_cells $block [list "*${divided}_clock_root*"]] 0]
    set root [[$root_buffer findITerm Y] getNet]

    # macro clock pins back on the root, for their own buffers below
    set macro_pins {}
    set kept {}
    foreach entry $::abalone_detached {
        lassign $entry inst_name pin_name root_name
        set inst [$block findInst $inst_name]
        if {[[$inst getMaster] isBlock] && $root_name eq [$root getName]} {
            set iterm [$inst findITerm $pin_name]
            $iterm connect $root
            dict lappend macro_pins $inst_name $iterm
        } else {
            lappend kept $entry
        }
    }
    set ::abalone_detached $kept

    # clock gates with many registers are cloned, so that each copy drives one
    # local group through a single leaf level
    set gates {}
    foreach iterm [loads_of $root] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        }
    }
    set clones 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set sinks [as_items [loads_of $output]]
        set groups [group_items $sinks $divided_gate_sinks]
        for {set index 1} {$index < [llength $groups]} {incr index} {
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_clone$index"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach item [lindex $groups $index] {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $net
            }
            set dbu [$block getDbUnitsPerMicron]
            lassign [centre [lindex $groups $index]] x y
            $clone setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
            $clone setPlacementStatus PLACED
            lappend gates $clone
            incr clones
        }
        if {[llength $groups] > 1} {
            lassign [centre [lindex $groups 0]] x y
            set dbu [$block getDbUnitsPerMicron]
            $gate setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        }
    }

    # leaves: each gate's registers, then the registers on the root
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        buffer_groups [group_items [as_items [loads_of $output]] $divided_leaf_sinks $divided_leaf_span] \
            $divided_leaf_cell ${divided}_leaf
    }
    set free {}
    foreach iterm [loads_of $root] {
        if {![string match ICG* [[[$iterm getInst] getMaster] getName]] && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend free $iterm
        }
    }
    set leaves [buffer_groups [group_items [as_items $free] $divided_leaf_sinks $divided_leaf_span] \
        $divided_leaf_cell ${divided}_leaf]

    # Each macro's buffer stands just outside the edge that holds its clock pins.
    set dbu [$block getDbUnitsPerMicron]
    set leaf_width [[[ord::get_db] findMaster $divided_macro_cell] getWidth]
    dict for {inst_name iterms} $macro_pins {
        set inst [$block findInst $inst_name]
        set box [[lindex $iterms 0] getBBox]
        set macro [$inst getBBox]
        if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
            set x [expr {[$macro xMin] - 2 * $dbu - $leaf_width}]
        } else {
            set x [expr {[$macro xMax] + 2 * $dbu}]
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set group [lmap iterm $iterms {list $iterm $x $y}]
        lappend leaves {*}[buffer_groups [list $group] $divided_macro_cell ${divided}_macro_leaf]
    }

    # taps over the free leaves, then mids over taps and gates
    set taps [buffer_groups [group_items $leaves [dict get $divided_tap_loads $divided]] \
        $divided_tap_cell ${divided}_tap]
    set upper [concat $taps [as_items [lmap gate $gates {$gate findITerm CLK}]]]
    set mids [buffer_groups [group_items $upper [dict get $divided_mid_loads $divided]] \
        $divided_mid_cell ${divided}_mid]
    puts [format "divided_trees: clk_%s has %d gate clones, %d leaves on taps, %d taps, %d mids" \
        $divided $clones [llength $leaves] [llength $taps] [llength $mids]]

    # Every net of the tree, for the tree builder to skip. Its clock net repair
    # would still buffer a long net that it was told to skip, so the nets are
    # held too, and post_cts.tcl checks the cells on them.
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend ::divided_nets [string map {\\ {}} [$net getName]]
        $net setDoNotTouch 1
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
}
# The names go without the database's escapes, which the net lookup would
# take literally.
set_cts_config -skip_nets $::divided_nets
puts "divided_trees: [llength $::divided_nets] nets left to this script"
