# SLVT swaps on failing setup paths, decided on an extraction

# The slow corner is loaded alone, since with both loaded a generated clock's
# latency mixes them.
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABALONE_ECO_IN)
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
source $::env(ABALONE_SDC)

source $::env(ABALONE_FLOW)/eco_extract.tcl
# The swaps leave the wires as they are, so the guard reads this extraction too.
eco_extract $::env(RESULTS_DIR)/[file rootname $::env(ABALONE_ECO_OUT)].spef
eco_summary "before SLVT swaps"

set block [ord::get_db_block]
set db [ord::get_db]
# The swaps aim this far above zero (ps), for the difference between this
# extraction and sign-off's.
set margin 10.0

# Each swap is listed with the cell's old master, for the hold guard, and a
# clock buffer's with its new master as well. This session writes no database,
# because OpenRCX reorders every routed wire into paths when it extracts and
# the router's patch rectangles (the M2 end caps at stacked V1 and V2, among
# others) do not survive that. A database written after the extraction lost
# them all in run 8, which gave 29,968 short V1 end caps in sign-off's DRC.
# eco_vt_apply.tcl makes the swaps on the database as routed.
set swap_list [open $::env(RESULTS_DIR)/[file rootname $::env(ABALONE_ECO_OUT)].swaps w]
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $margin \
        -group_path_count 20000 -endpoint_path_count 1]
    if {![llength $ends]} break
    set round_swaps 0
    foreach end $ends {
        # The path's pins run from the endpoint back to the launching
        # register's clock pin, and on into the tree, which stays as built.
        # Registers, clock gates and macros keep their cells: a faster
        # clock-to-output would cut the hold of every path they launch.
        foreach pin [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} break
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
            set original [[$inst getMaster] getName]
            set twin [slvt_twin $original]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                puts $swap_list "[$inst getName] $original"
                incr round_swaps
            }
        }
    }
    incr swapped $round_swaps
    puts "eco_vt: round $round, [llength $ends] endpoints under $margin ps, $round_swaps cells to SLVT"
    if {!$round_swaps} break
}

# later capture clocks
# Where no cell is left to swap, a buffer of the tree above the capturing
# register takes a slower threshold voltage (SLVT to LVT, then RVT), which keeps
# footprint, pins and wires. A BUFx12 leaf buffer gave 4.5 ps as LVT and 12.7 ps
# as RVT (run 12a). Every register below the buffer, behind clock gates too,
# launches that much later as well, so a swap stays only if the worst setup
# slack over those registers, into them and out of them, rises, and if their
# hold at this corner keeps hold_margin. The leaf buffers go first, then the
# buffers one level above them for the endpoints still under the margin. A
# buffer with a macro, a crossing pad or any other cell below it is left alone.
set hold_margin 5.0

proc ps {path} {
    return [expr {[$path slack] * 1e12}]
}

# The registers and clock gates below a tree buffer, through the tree's
# buffers and the gates, past its dummy loads; an empty list if anything else
# is below it.
proc clock_sinks {buffer} {
    set sinks {}
    set nets [list [[$buffer findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                return {}
            } elseif {$pin eq "CLK"} {
                lappend sinks [$inst getName]
                set gated [$inst findITerm GCLK]
                if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
                    lappend nets [$gated getNet]
                }
            } elseif {$pin eq "A" && [string match clkbuf_* [$inst getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {$pin eq "A" && [string match clkload* [$inst getName]] &&
                      ([$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL")} {
                # a dummy load of the tree's balancing, which drives nothing
                continue
            } else {
                return {}
            }
        }
    }
    return $sinks
}

# worst setup slack into and out of the sinks, and worst hold into them (ps)
proc sink_slacks {sinks} {
    set setup 1e9
    set hold 1e9
    foreach name $sinks {
        set cell [get_cells $name]
        foreach path [find_timing_paths -to $cell -path_delay max -group_path_count 1] {
            set setup [expr {min($setup, [ps $path])}]
        }
        foreach path [find_timing_paths -to $cell -path_delay min -group_path_count 1] {
            set hold [expr {min($hold, [ps $path])}]
        }
        foreach pin [get_pins -quiet $name/CLK] {
            foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 1] {
                set setup [expr {min($setup, [ps $path])}]
            }
        }
    }
    return [list $setup $hold]
}

# a tree buffer that a slower master may replace, or NULL
proc tree_buffer {inst} {
    if {$inst ne "NULL" && [string match clkbuf_* [$inst getName]] &&
        [regexp {^BUF\w*_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName]]} {
        return $inst
    }
    return NULL
}

# the driver of an instance's pin, or NULL
proc pin_driver {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return NULL
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

# The buffers for the endpoints under the margin now: each register's leaf, or
# at level 2 the leaf's driver. All are found before the first swap, since a
# swap in the tree leaves the timer's path objects stale (an assertion in its
# edge tables).
proc skew_candidates {margin level} {
    set buffers {}
    foreach end [find_timing_paths -path_delay max -slack_max $margin \
            -group_path_count 20000 -endpoint_path_count 1] {
        set iterm [sta::sta_to_db_pin [[$end path] pin]]
        if {$iterm eq "NULL"} continue
        set buffer [pin_driver [$iterm getInst] CLK]
        if {$level == 2 && $buffer ne "NULL" && [string match clkbuf_* [$buffer getName]]} {
            set buffer [pin_driver $buffer A]
        }
        set buffer [tree_buffer $buffer]
        if {$buffer ne "NULL" && [lsearch -exact $buffers $buffer] < 0} {
            lappend buffers $buffer
        }
    }
    return $buffers
}

set tried {}
set skewed 0
foreach level {1 2} {
    foreach buffer [skew_candidates $margin $level] {
        if {[dict exists $tried [$buffer getName]]} continue
        dict set tried [$buffer getName] 1
        set sinks [clock_sinks $buffer]
        if {![llength $sinks]} {
            puts "eco_vt: [$buffer getName] left alone: a macro, pad or other cell is below it"
            continue
        }
        set original [[$buffer getMaster] getName]
        set best $original
        lassign [sink_slacks $sinks] best_setup
        regexp {^(.*_ASAP7_75t_)(SL|L)$} $original -> stem vt
        set slower [expr {$vt eq "SL" ? {L R} : {R}}]
        foreach next $slower {
            $buffer swapMaster [[ord::get_db] findMaster ${stem}$next]
            lassign [sink_slacks $sinks] setup hold
            puts [format "eco_vt: level %d, %s as %s: worst setup at its %d registers and gates %.1f ps (was %.1f), hold %.1f ps" \
                $level [$buffer getName] ${stem}$next [llength $sinks] $setup $best_setup $hold]
            if {$setup > $best_setup + 0.5 && $hold >= $hold_margin} {
                set best_setup $setup
                set best ${stem}$next
            }
            if {$best_setup >= $margin} break
        }
        if {[[$buffer getMaster] getName] ne $best} {
            $buffer swapMaster [[ord::get_db] findMaster $best]
        }
        if {$best ne $original} {
            puts $swap_list "[$buffer getName] $original $best"
            incr skewed
            puts "eco_vt: [$buffer getName] kept as $best"
        }
    }
}
puts "eco_vt: [dict size $tried] tree buffers tried, $skewed made slower"

close $swap_list

# The share counts logic cells: fill, decaps, taps and macros stay out, as in
# the design statistics.
set slvt 0
set all_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
        [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr all_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "eco_vt: %d cells swapped to SLVT; SLVT now %d of %d cells, %.1f%%" \
    $swapped $slvt $all_cells [expr {100.0 * $slvt / $all_cells}]]
eco_summary "after SLVT swaps"
