# Clock trees listed for the clock picture

# ODB names the database and OUT the list, with one line per buffer or gate
# (tree, x0, y0, x1, y1 in um) and one per driver-to-load flight line.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out [format "die die %.3f %.3f %.3f %.3f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

proc centre {box dbu} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set cells 0
foreach tree {core half qtr rx} {
    set roots {}
    foreach inst [$block getInsts] {
        if {[string match "*${tree}_clock_root*" [$inst getName]]} {
            lappend roots $inst
        }
    }
    if {[llength $roots] != 1} {
        error "clock_boxes: [llength $roots] root buffers for clk_$tree"
    }
    set pending [list [lindex $roots 0]]
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set box [$inst getBBox]
        puts $out [format "box clk_%s %.3f %.3f %.3f %.3f" $tree [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        incr cells
        set driver [$inst getFirstOutput]
        # The tree builder's dummy loads (clkload*) drive nothing.
        if {$driver eq "NULL" || [$driver getNet] eq "NULL"} continue
        set output [$driver getNet]
        lassign [centre [$driver getBBox] $dbu] x0 y0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [centre [$iterm getBBox] $dbu] x1 y1
            puts $out [format "line clk_%s %.3f %.3f %.3f %.3f" $tree $x0 $y0 $x1 $y1]
            set load [$iterm getInst]
            if {[regexp {^(BUF|ICG|INV|HB)} [[$load getMaster] getName]]} {
                lappend pending $load
            }
        }
    }
}
close $out
puts "clock_boxes: $cells clock cells written to $::env(OUT)"
