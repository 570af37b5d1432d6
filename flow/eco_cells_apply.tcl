# Cell ECO edits on the database as routed
#
# This session extracts nothing, so that the router's patches on untouched
# nets stay.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABALONE_ECO_IN)
source $::env(LAYER_PARASITICS_FILE)
source $::env(ABALONE_FLOW)/eco_extract.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set edits [eco_read_edits $::env(RESULTS_DIR)/$::env(ABALONE_ECO_EDITS)]
if {![llength $edits]} {
    error "eco_cells_apply: the list of edits is empty"
}

# where each cell stands before the edits
set fill_masters $::env(FILL_CELLS)
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} continue
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# edits
# insert_buffer wants estimated parasitics in the timer; they serve no timing here.
estimate_parasitics -placement
set edited {}
set index 0
foreach edit $edits {
    set inst [eco_make_edit $edit [incr index]]
    dict set edited [$inst getName] $inst
    puts "eco_cells_apply: $edit, [$inst getName]"
}

# room in the fill
# The fill within reach of each edited cell, in its row and the rows beside
# it, is taken out. The legalizer then finds a gap there with every other cell
# held, and fill goes back into what is left after that.
set reach_x [expr {4 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        dict lappend fill_by_row [[$inst getBBox] yMin] $inst
    }
}
set removed 0
dict for {name inst} $edited {
    set box [$inst getBBox]
    foreach row_y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
        if {![dict exists $fill_by_row $row_y]} continue
        set kept {}
        foreach fill [dict get $fill_by_row $row_y] {
            set fill_box [$fill getBBox]
            if {[$fill_box xMax] > [$box xMin] - $reach_x && [$fill_box xMin] < [$box xMax] + $reach_x} {
                odb::dbInst_destroy $fill
                incr removed
            } else {
                lappend kept $fill
            }
        }
        dict set fill_by_row $row_y $kept
    }
}
puts "eco_cells_apply: $removed fill cells taken out around [dict size $edited] edited cells"

# legalize the edited cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $edited [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
source $::env(ABALONE_FLOW)/supplies.tcl

# Every other cell must stand as it did.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $edited $name] || [[$inst getMaster] getName] in $fill_masters} continue
    if {![dict exists $before $name]} {
        error "eco_cells_apply: $name is new, and no edit made it"
    }
    if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        error "eco_cells_apply: $name moved or changed, and no edit names it"
    }
}
dict for {name inst} $edited {
    puts "eco_cells_apply: $name [[$inst getMaster] getName] placed at [$inst getLocation]"
}

# fill where cells moved
# Fill goes in ahead of routing, so that the router sees the cells as they stay.
set count_before [llength [$block getInsts]]
filler_placement $fill_masters
puts "eco_cells_apply: [expr {[llength [$block getInsts]] - $count_before}] fill cells placed"
check_placement
source $::env(ABALONE_FLOW)/supplies.tcl

# nets routed again
# Every net on an edited cell's pins loses its wires.
set reroute {}
dict for {name inst} $edited {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set reroute [$net getName] $net
        }
    }
}
dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_cells_apply: [dict size $reroute] nets to route again: [dict keys $reroute]"
global_route -end_incremental

# The detailed routes come from eco_cells_route.tcl, which reads this list.
set handle [open $::env(RESULTS_DIR)/$::env(ABALONE_ECO_NETS) w]
foreach name [dict keys $reroute] {
    puts $handle [list $name]
}
close $handle
write_db $::env(RESULTS_DIR)/$::env(ABALONE_ECO_OUT)
