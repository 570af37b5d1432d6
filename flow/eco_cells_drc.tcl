# Cell ECO: the router's checker on the spliced routes
#
# The router's own count comes from the cut-down copy, where the other nets
# are held as fixed shapes, so we check the routes again here among their real
# neighbours. Only markers at the ECO's nets or its new and resized cells fail
# the check, since the nets it did not touch were checked before it.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(ABALONE_ECO_IN)
source $::env(ABALONE_FLOW)/eco_extract.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the ECO's nets and cells
# ABALONE_ECO_RELEASED names the list of the nets that the route released and
# routed again beside the ECO's own; their new wires are checked in the same way.
set names {}
set lists [list $::env(RESULTS_DIR)/$::env(ABALONE_ECO_NETS)]
if {[info exists ::env(ABALONE_ECO_RELEASED)]} {
    if {![file exists $::env(RESULTS_DIR)/$::env(ABALONE_ECO_RELEASED)]} {
        error "eco_cells_drc: the list of released nets $::env(RESULTS_DIR)/$::env(ABALONE_ECO_RELEASED) is missing"
    }
    lappend lists $::env(RESULTS_DIR)/$::env(ABALONE_ECO_RELEASED)
}
foreach list_file $lists {
    set handle [open $list_file]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} continue
        set net [$block findNet [lindex $line 0]]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "eco_cells_drc: [lindex $line 0] is not a routed net of the database"
        }
        dict set names net:[string map {\\ {}} [$net getName]] $net
    }
    close $handle
}
if {![dict size $names]} {
    error "eco_cells_drc: no routed nets listed"
}
set boxes {}
dict for {name net} $names {
    set box [$net getTermBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach shape [eco_wire_shapes [$net getWire]] {
        if {[llength $shape] == 5} {
            lappend boxes [lrange $shape 1 4]
        }
    }
    # the cells that the edits placed or sized drive or load these nets
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {(^|/)eco_(hold|split)_[0-9]+} [$inst getName]]} {
            dict set names inst:[string map {\\ {}} [$inst getName]] $inst
        }
    }
}
foreach edit [eco_read_edits $::env(RESULTS_DIR)/$::env(ABALONE_ECO_EDITS)] {
    if {[lindex $edit 0] eq "size"} {
        dict set names inst:[string map {\\ {}} [lindex $edit 1]] [lindex $edit 1]
    }
}
lassign [lindex $boxes 0] x1 y1 x2 y2
foreach box $boxes {
    set x1 [expr {min($x1, [lindex $box 0])}]
    set y1 [expr {min($y1, [lindex $box 1])}]
    set x2 [expr {max($x2, [lindex $box 2])}]
    set y2 [expr {max($y2, [lindex $box 3])}]
}
set margin [expr {2 * $dbu}]
set die [$block getDieArea]
set window [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
    [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
puts [format "eco_cells_drc: checking %.1f x %.1f um at (%.1f, %.1f) for %d nets and cells" \
    [expr {([lindex $window 2] - [lindex $window 0]) / double($dbu)}] \
    [expr {([lindex $window 3] - [lindex $window 1]) / double($dbu)}] \
    [expr {[lindex $window 0] / double($dbu)}] [expr {[lindex $window 1] / double($dbu)}] [dict size $names]]

# The checker works area by area and leaves false markers where a wire
# crosses the edge of an area (an end of line where the wire goes on). So the
# window is checked three times, with areas of 13, 17 and 21 um, whose edges
# fall in different places, and a marker counts where two of the three checks
# find it alike (type, layer and box). A true marker is found by every check
# whose edge does not cross it, so by at least two.
set report $::env(REPORTS_DIR)/$::env(ABALONE_ECO_WINDOW_DRC)
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
}
set found {}
set all 0
foreach size_um {13 17 21} {
    set step [expr {$size_um * $dbu / 7}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step + 1}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step + 1}] $step
    set file [file rootname $report]_$size_um.rpt
    file delete -force $file
    drt::check_drc -box $window -output_file $file -marker_name eco_window_$size_um
    set category [$block findMarkerCategory eco_window_$size_um]
    if {$category eq "NULL"} {
        error "eco_cells_drc: the $size_um um check left no marker category"
    }
    # Each marker is read from the checker's report, whose sources are named
    # net:NAME or inst:NAME with the names escaped as in DEF; names are
    # compared with their escapes taken out.
    set handle [open $file]
    set text [read $handle]
    close $handle
    set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = (\([^\n]*\)) on Layer (\S+)} $text]
    set total [regexp -all {violation type:} $text]
    if {$total != [$category getMarkerCount] || $total * 5 != [llength $markers]} {
        error "eco_cells_drc: the $size_um um check lists $total markers, [$category getMarkerCount] in the database, [expr {[llength $markers] / 5}] read"
    }
    incr all $total
    foreach {- type sources box layer} $markers {
        set hit 0
        foreach source [split $sources " "] {
            if {[dict exists $names [string map {\\ {}} $source]]} {
                set hit 1
            }
        }
        if {$hit} {
            dict lappend found [list $type $layer $box $sources] $size_um
        }
    }
    puts "eco_cells_drc: $size_um um check: $total markers in the window"
}
file copy -force [file rootname $report]_13.rpt $report
# The markers that count go to a report of their own, in the checker's
# format, from which a next route releases the nets around them.
set ours 0
set ours_handle [open [file rootname $report]_ours.rpt w]
dict for {key checks} $found {
    lassign $key type layer box sources
    set checks [lsort -unique $checks]
    if {[llength $checks] >= 2} {
        incr ours
        puts $ours_handle "violation type: $type\n\tsrcs: $sources\n\tbbox = $box on Layer $layer"
        puts "eco_cells_drc: $type on $layer at $box, $sources, in the [join $checks {, }] um checks"
    } else {
        puts "eco_cells_drc: taken as an edge of the checker's area: $type on $layer at $box, $sources, in the $checks um check only"
    }
}
close $ours_handle
puts "eco_cells_drc: $ours markers at the ECO's nets and cells, $all markers in the window in the three checks"
if {$ours} {
    error "eco_cells_drc: $ours markers at the ECO's nets and cells"
}
puts "eco_cells_drc: passed"
