# Worst setup and hold slack between clk_core, clk_half and clk_qtr, at SS and FF, in functional mode

set script [file normalize [info script]]
set reports [file join [file dirname [file dirname $script]] build reports]
set directions {
    clk_core clk_half
    clk_half clk_core
    clk_core clk_qtr
    clk_qtr clk_core
    clk_half clk_qtr
    clk_qtr clk_half
    clk_core clk_core
    clk_half clk_half
    clk_qtr clk_qtr
}

# one session for each corner and check
# Each session runs nine path queries, since OpenROAD crashed after about a dozen in one.
if {[info exists ::env(SLACK_PART)]} {
    lassign $::env(SLACK_PART) part_corner check
    set part [file join $reports slack_table_${part_corner}_$check.tsv]
    if {[catch {
        set ::env(CORNER) $part_corner
        set ::env(MODE) func
        source [file join [file dirname $script] sta_session.tcl]
        set lines [list "parasitics\t$parasitics"]

        foreach clock {clk_core clk_half clk_qtr} {
            set clock_pins($clock) [all_registers -clock $clock -clock_pins]
            set data_pins($clock) [all_registers -clock $clock -data_pins]
            if {![llength $clock_pins($clock)]} {
                error "no register on $clock"
            }
            foreach pin $clock_pins($clock) {
                set launch_clock([get_full_name $pin]) $clock
            }
        }

        # launching registers, by fan-in through the enabled timing arcs
        foreach capture {clk_core clk_half clk_qtr} {
            foreach start [get_fanin -to $data_pins($capture) -startpoints_only -flat -trace_arcs enabled] {
                set name [get_full_name $start]
                if {[info exists launch_clock($name)]} {
                    incr launches($launch_clock($name)>$capture)
                }
            }
        }

        set delay [expr {$check eq "setup" ? "max" : "min"}]
        foreach {from to} $::directions {
            set starts [expr {[info exists launches($from>$to)] ? $launches($from>$to) : 0}]
            set paths [find_timing_paths -from $clock_pins($from) -to $data_pins($to) -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1]
            set worst ""
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < [get_property $worst slack]} {
                    set worst $path
                }
            }
            if {$worst eq ""} {
                lappend lines [join [list "$from>$to" none - - $starts] "\t"]
            } else {
                lappend lines [join [list "$from>$to" [format %.1f [get_property $worst slack]] \
                    [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]] \
                    $starts] "\t"]
            }
        }
        set handle [open $part w]
        puts $handle [join $lines "\n"]
        close $handle
    } message]} {
        puts "slack_table $part_corner $check could not measure: $message"
        exit 2
    }
    exit 0
}

# sessions
set margin [expr {[info exists ::env(SLACK_MARGIN_PS)] ? $::env(SLACK_MARGIN_PS) : 0}]
set allow_estimates [expr {[info exists ::env(ALLOW_ESTIMATES)] && $::env(ALLOW_ESTIMATES)}]
file mkdir $reports
set failures {}
set sources {}
foreach corner {SS FF} {
    foreach check {setup hold} {
        set part [file join $reports slack_table_${corner}_$check]
        file delete $part.tsv
        set ::env(SLACK_PART) "$corner $check"
        puts "slack_table: $corner $check session, log in $part.log"
        if {[catch {exec openroad -no_splash -threads [ord::thread_count] -exit $script > $part.log 2>@1}]} {
            set handle [open $part.log]
            set last [lindex [split [string trim [read $handle]] "\n"] end]
            close $handle
            lappend failures "$corner $check session ended with an error: $last"
        }
        if {![file exists $part.tsv]} {
            lappend failures "$corner $check wrote no results"
            continue
        }
        set handle [open $part.tsv]
        foreach line [split [string trim [read $handle]] "\n"] {
            set fields [split $line "\t"]
            if {[lindex $fields 0] eq "parasitics"} {
                dict set sources "$corner $check" [lindex $fields 1]
            } else {
                lassign $fields direction slack endpoint startpoint pairs
                set result($direction,$corner,$check) [list $slack $endpoint $startpoint]
                set pairs_of($direction) $pairs
            }
        }
        close $handle
    }
}
unset ::env(SLACK_PART)

# table
set lines {}
lappend lines "slack_table: [expr {[info exists ::env(ODB)] ? [file tail $::env(ODB)] : "6_final.odb"}], mode func, slack in ps, held to $margin ps"
dict for {session source} $sources {
    lappend lines "parasitics $session: $source"
    if {[string match estimated* $source] && !$allow_estimates} {
        lappend failures "$session parasitics are estimates; the table needs a routed database or a SPEF (ALLOW_ESTIMATES=1 shows it anyway)"
    }
}
lappend lines "starts: registers of the launching clock with a path into the capturing clock's registers"
lappend lines ""
lappend lines [format "%-22s %6s %9s %9s %9s %9s  %-8s %s" direction starts "SS setup" "SS hold" "FF setup" "FF hold" status "worst endpoint"]
foreach {from to} $directions {
    set direction "$from>$to"
    set cells {}
    set worst ""
    set missing 0
    foreach key {SS,setup SS,hold FF,setup FF,hold} {
        if {![info exists result($direction,$key)]} {
            lappend cells "not run"
            incr missing
            continue
        }
        lassign $result($direction,$key) slack endpoint
        if {$slack eq "none"} {
            lappend cells "no path"
            incr missing
        } else {
            lappend cells $slack
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $endpoint [string map {, " "} $key]]
            }
        }
    }
    set pairs [expr {[info exists pairs_of($direction)] ? $pairs_of($direction) : "-"}]
    if {$from eq $to} {
        set status reference
    } elseif {$missing && $pairs eq "-"} {
        set status FAIL
        lappend failures "$from -> $to was not measured"
    } elseif {$missing && $pairs ne "0"} {
        set status FAIL
        lappend failures "$from -> $to has $pairs launching registers but a query found no path"
    } elseif {$worst ne "" && [lindex $worst 0] < $margin} {
        set status MISS
        lappend failures "$from -> $to worst slack [lindex $worst 0] ps ([lindex $worst 2])"
    } else {
        set status ok
    }
    set endpoint [expr {$worst eq "" ? "-" : "[lindex $worst 1] ([lindex $worst 2])"}]
    lappend lines [format "%-22s %6s %9s %9s %9s %9s  %-8s %s" [string map {> " -> "} $direction] $pairs {*}$cells \
        $status $endpoint]
}
lappend lines ""
if {[llength $failures]} {
    foreach failure $failures {
        lappend lines "FAIL $failure"
    }
} else {
    lappend lines "slack_table: every crossing direction met"
}
puts [join $lines "\n"]
set handle [open [file join $reports slack_table.txt] w]
puts $handle [join $lines "\n"]
close $handle
exit [expr {[llength $failures] ? 1 : 0}]
