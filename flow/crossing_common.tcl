# Crossing arrivals and leaf pads, shared by the tree and pads stages

# clock arrival at each register clock pin, late side of the slow corner, by the
# pin's database terminal
proc arrivals {clock {pins {}}} {
    sta::worst_slack_cmd max
    set found {}
    if {![llength $pins]} {
        set pins [all_registers -clock $clock -clock_pins]
    }
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        set times [::clock_arrival::edges $vertex $edge max]
        set key [list $clock slow $edge]
        if {[dict exists $times $key]} {
            set iterm [sta::sta_to_db_pin $pin]
            set ::sta_pins($iterm) $pin
            dict set found $iterm [expr {[dict get $times $key] * 1e12}]
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers of one clock that launch into registers or macros of another, each
# with the latest arrival among its partners' clock pins
proc crossing_launch_pins {from targets partners} {
    set found {}
    foreach path_end [find_timing_paths -from [get_clocks $from] -to $targets \
        -path_delay min -group_path_count 200000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
        set capture [sta::sta_to_db_pin [get_property $path_end endpoint_clock_pin]]
        if {$capture eq "NULL" || ![dict exists $partners $capture]} continue
        set partner [dict get $partners $capture]
        # A path lists its pins from the endpoint back, through the launching
        # register's clock pin into the clock tree.
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                if {![dict exists $found $iterm] || $partner > [dict get $found $iterm]} {
                    dict set found $iterm $partner
                }
                break
            }
        }
    }
    return $found
}

# Pads ahead of registers by leaf net. A leaf's registers share one chain, as long
# as the least of their needs (ps). Returns the number of pads.
proc pad_leaves {wanted pad_cell step_ps} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves {}
    dict for {iterm need} $wanted {
        dict lappend leaves [[$iterm getNet] getName] $iterm
    }
    set padded 0
    dict for {net iterms} $leaves {
        set need [tcl::mathfunc::min {*}[lmap iterm $iterms {dict get $wanted $iterm}]]
        set count [expr {int($need / $step_ps + 0.5)}]
        if {!$count} continue

        # The divided trees' nets are held from repair, so a leaf is released for
        # its pads and held again with them.
        set leaf [$block findNet $net]
        set held [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0
        set driver [[$leaf getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        insert_buffer -buffer_cell $pad_cell -load_pins [lmap iterm $iterms {set ::sta_pins($iterm)}] \
            -location $location -buffer_name crossing_pad -net_name crossing_net
        for {set pad 1} {$pad < $count} {incr pad} {
            insert_buffer -buffer_cell $pad_cell -net [[[lindex $iterms 0] getNet] getName] \
                -location $location -buffer_name crossing_pad -net_name crossing_net
        }
        if {$held} {
            $leaf setDoNotTouch 1
            [[lindex $iterms 0] getNet] setDoNotTouch 1
        }
        incr padded $count
    }
    puts "crossing_pads: [dict size $wanted] registers on [dict size $leaves] leaves took $padded pads"
    return $padded
}

# Pads ahead of each leaf's own buffer, for leaves whose registers all want the
# same lead, so that the leaf buffer keeps driving the registers. A pad that
# drove a clk_qtr leaf's 24 registers itself gave 63.9 ps of clock slew at SS
# (run 16). Returns the number of pads.
proc pad_leaf_buffers {wanted pad_cell step_ps} {
    set block [ord::get_db_block]
    set leaves {}
    dict for {iterm need} $wanted {
        dict lappend leaves [[$iterm getNet] getName] $need
    }
    set padded 0
    dict for {net needs} $leaves {
        set count [expr {int([tcl::mathfunc::min {*}$needs] / $step_ps + 0.5)}]
        if {!$count} continue
        set driver [[[$block findNet $net] getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            error "crossing_pads: leaf $net is driven by [$driver getName], not by a buffer"
        }
        set input [[$driver findITerm A] getNet]
        set held [$input isDoNotTouch]
        $input setDoNotTouch 0
        lassign [$driver getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        for {set pad 0} {$pad < $count} {incr pad} {
            insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$driver getName]/A] \
                -location $location -buffer_name crossing_pad -net_name crossing_net
        }
        if {$held} {
            $input setDoNotTouch 1
            [[$driver findITerm A] getNet] setDoNotTouch 1
        }
        incr padded $count
    }
    puts "crossing_pads: [dict size $leaves] leaves took $padded pads ahead of their buffers"
    return $padded
}
