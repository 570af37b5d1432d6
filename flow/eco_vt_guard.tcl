# Hold guard after the SLVT swaps, one mode at the fast corner

set ::env(CORNERS) fast
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABALONE_ECO_IN)
source $::env(LAYER_PARASITICS_FILE)

set mode $::env(ABALONE_GUARD_MODE)
set ::clock_tree_built 1
switch $mode {
    func    { source $::env(ABALONE_SDC) }
    shift   { source $::env(ABALONE_SHIFT_SDC) }
    default { error "eco_vt_guard: ABALONE_GUARD_MODE is $mode; func or shift" }
}
# The swaps change no wire, so eco_vt.tcl's extraction still holds.
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ABALONE_ECO_SPEF)

# Hold margin (ps). ABALONE_GUARD_MARGIN may raise it, to see swaps taken back
# in a test.
set margin [expr {[info exists ::env(ABALONE_GUARD_MARGIN)] ? $::env(ABALONE_GUARD_MARGIN) : 2.0}]
set block [ord::get_db_block]
set swaps_file $::env(RESULTS_DIR)/$::env(ABALONE_ECO_SWAPS)
set handle [open $swaps_file]
set swaps {}
set targets {}
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] == 2 || [llength $line] == 3} {
        dict set swaps [lindex $line 0] [lindex $line 1]
        if {[llength $line] == 3} {
            dict set targets [lindex $line 0] [lindex $line 2]
        }
    } else {
        error "eco_vt_guard: unreadable line in the swap list: $line"
    }
}
close $handle
puts "eco_vt_guard: $mode, fast corner, [dict size $swaps] swapped cells"
report_worst_slack -min -digits 1

# The tree above a register's clock pin: each driver up to the root, through
# buffers, inverters and clock gates.
proc clock_chain {inst} {
    set chain {}
    set iterm [$inst findITerm CLK]
    for {set step 0} {$step < 30} {incr step} {
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} break
        lappend chain $driver
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm CLK]
        }
    }
    return $chain
}

set reverted 0
for {set round 1} {$round <= 5} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin \
        -group_path_count 20000 -endpoint_path_count 4]
    # A swapped cell on a path under the margin takes its old master back, and
    # so does a clock buffer made slower anywhere in the tree above the path's
    # capturing register. The swaps back wait until every path is read, since a
    # swap leaves the timer's path objects stale.
    set back {}
    foreach end $ends {
        set insts {}
        foreach pin [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL"} {
                lappend insts [$iterm getInst]
            }
        }
        set iterm [sta::sta_to_db_pin [[$end path] pin]]
        if {$iterm ne "NULL"} {
            lappend insts {*}[clock_chain [$iterm getInst]]
        }
        foreach inst $insts {
            if {[dict exists $swaps [$inst getName]]} {
                dict set back [$inst getName] $inst
            }
        }
    }
    set round_reverted 0
    dict for {name inst} $back {
        $inst swapMaster [[ord::get_db] findMaster [dict get $swaps $name]]
        dict unset swaps $name
        if {[dict exists $targets $name]} {
            dict unset targets $name
        }
        incr round_reverted
    }
    puts "eco_vt_guard: round $round, [llength $ends] paths under $margin ps of hold slack, $round_reverted swaps taken back"
    incr reverted $round_reverted
    if {!$round_reverted} break
}
puts "eco_vt_guard: $mode: $reverted swaps taken back, [dict size $swaps] kept"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# the swap list without the swaps taken back
set handle [open $swaps_file w]
dict for {name master} $swaps {
    if {[dict exists $targets $name]} {
        puts $handle "$name $master [dict get $targets $name]"
    } else {
        puts $handle "$name $master"
    }
}
close $handle
write_db $::env(RESULTS_DIR)/$::env(ABALONE_ECO_OUT)
