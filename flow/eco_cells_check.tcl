# Cell ECO check in one mode at one corner

source $::env(ABALONE_FLOW)/eco_session.tcl
set spef $::env(RESULTS_DIR)/$::env(ABALONE_ECO_SPEF)
if {[file exists $spef]} {
    read_spef -corner $corner $spef
} else {
    eco_extract $spef
}
eco_summary "$mode $corner after the cell ECO"
set failures {}

# routing
set drc_report $::env(REPORTS_DIR)/$::env(ABALONE_ECO_DRC)
if {![file exists $drc_report]} {
    error "eco_cells_check: the router's report $drc_report is missing"
}
set handle [open $drc_report]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "eco_cells_check: the router's report lists $violations violations"
if {$violations} {
    lappend failures "$violations routing violations"
}
if {![design_is_routed -verbose]} {
    lappend failures "nets left unrouted"
}

# slew and capacitance
# Any pin over its limit fails the check, since sign-off's electrical check
# holds every pin to them.
set report $::env(REPORTS_DIR)/eco_electrical_${mode}_${corner}_after_the_cell_ECO.rpt
set handle [open $report]
set electrical [regexp -all {VIOLATED} [read $handle]]
close $handle
if {$electrical} {
    lappend failures "$electrical slew and capacitance violations"
}

# the edited pins
# A delay cell is judged at its load pin, a split buffer on the paths through
# its loads, a sized cell on the paths through its pins.
set edits [eco_read_edits $::env(RESULTS_DIR)/$::env(ABALONE_ECO_EDITS)]
foreach edit $edits {
    if {[lindex $edit 0] eq "buffer"} {
        set pins [get_pins [lindex $edit 1]]
        set side -to
        set inst [[[[sta::sta_to_db_pin $pins] getNet] getFirstOutput] getInst]
        set master [lindex $edit 2]
    } elseif {[lindex $edit 0] eq "split"} {
        set pins [lmap load [lindex $edit 3] {get_pins $load}]
        set side -through
        set inst [[[[sta::sta_to_db_pin [get_pins [lindex $edit 1]]] getNet] getFirstOutput] getInst]
        set master [lindex $edit 2]
    } else {
        set pins [get_pins -quiet [lindex $edit 1]/*]
        set side -through
        set inst [[ord::get_db_block] findInst [lindex $edit 1]]
        set master [lindex $edit 3]
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend failures "[lindex $edit 1] has [[$inst getMaster] getName] where the list has $master"
        continue
    }
    foreach min_max {min max} {
        set slack 1e9
        foreach pin $pins {
            foreach path [find_timing_paths $side $pin -path_delay $min_max -group_path_count 1] {
                set slack [expr {min($slack, [$path slack] * 1e12)}]
            }
        }
        if {$slack == 1e9} {
            puts "eco_cells_check: $edit: no $min_max path"
            continue
        }
        set kind [expr {$min_max eq "min" ? "hold" : "setup"}]
        puts [format "eco_cells_check: %s: %s slack %.1f ps" $edit $kind $slack]
        if {$slack < 0.0} {
            lappend failures [format "%s %.1f ps at %s" $kind $slack [lindex $edit 1]]
        }
    }
}

# misses left elsewhere
# These are reported and left to sign-off.
foreach min_max {min max} {
    set count [llength [find_timing_paths -path_delay $min_max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts "eco_cells_check: $mode $corner: $count endpoints miss [expr {$min_max eq {min} ? {hold} : {setup}}]"
}

if {[llength $failures]} {
    error "eco_cells_check: $mode $corner failed: [join $failures {; }]"
}
puts "eco_cells_check: $mode $corner passed, [llength $edits] edits"
