# Cell ECO detailed route in a cut-down copy of the block

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(ABALONE_ECO_IN)
source $::env(ABALONE_FLOW)/eco_extract.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set routed {}
set handle [open $::env(RESULTS_DIR)/$::env(ABALONE_ECO_NETS)]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    set net [$block findNet [lindex $line 0]]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "eco_cells_route: [lindex $line 0] is not an open net of the database"
    }
    dict set routed [$net getName] $net
}
close $handle

proc overlaps {box x1 y1 x2 y2} {
    lassign $box bx1 by1 bx2 by2
    return [expr {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1}]
}

proc shape_box {shape} {
    if {[llength $shape] == 5} {
        return [lrange $shape 1 4]
    }
    lassign $shape via x y
    set box [$via getBBox]
    return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
}

# nets crossing the edited cells
set released {}
# With ABALONE_ECO_RELEASE set to 1, the nets whose wires on M1 or M2 cross an
# edited cell are routed again too, rather than held.
if {[info exists ::env(ABALONE_ECO_RELEASE)] && $::env(ABALONE_ECO_RELEASE)} {
    set edited {}
    foreach edit [eco_read_edits $::env(RESULTS_DIR)/$::env(ABALONE_ECO_EDITS)] {
        if {[lindex $edit 0] in {buffer split}} {
            set pin_name [lindex $edit 1]
            set split [string last / $pin_name]
            set load [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
            set net [[$load findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
            lappend edited [[$net getFirstOutput] getInst]
        } else {
            lappend edited [$block findInst [lindex $edit 1]]
        }
    }
    foreach inst $edited {
        set box [$inst getBBox]
        set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach net [$block getNets] {
            if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
            set pins [$net getTermBBox]
            if {![overlaps $cell_box [expr {[$pins xMin] - 10 * $dbu}] [expr {[$pins yMin] - 10 * $dbu}] \
                    [expr {[$pins xMax] + 10 * $dbu}] [expr {[$pins yMax] + 10 * $dbu}]]} continue
            foreach shape [eco_wire_shapes [$net getWire]] {
                if {[llength $shape] == 5 && [lindex $shape 0] in {M1 M2} && [overlaps $cell_box {*}[lrange $shape 1 4]]} {
                    odb::dbWire_destroy [$net getWire]
                    dict set routed [$net getName] $net
                    lappend released [$net getName]
                    puts "eco_cells_route: [$net getName] crosses [$inst getName] on [lindex $shape 0] and is routed again"
                    break
                }
            }
        }
    }
}

# nets at the markers of the earlier attempts
# ABALONE_ECO_MARKERS lists reports of earlier attempts in the checker's
# format: the router's own, or the markers that eco_cells_drc.tcl held
# against the ECO. Each signal net with a wire on the marker's layer within
# 0.5 um of it, or a via to that layer, is routed again too, rather than held,
# so that a held wire there no longer blocks the router. Wires on other layers
# stay held, since at 1 um on every layer run 22's 20 markers released 672
# nets, most of them long table nets passing above. Clock nets stay held as
# well: their trees were timed as routed, so the ECO's nets go round them.
if {[info exists ::env(ABALONE_ECO_MARKERS)] && [string trim $::env(ABALONE_ECO_MARKERS)] ne ""} {
    set reach [expr {$dbu / 2}]
    set marks {}
    foreach file $::env(ABALONE_ECO_MARKERS) {
        set path $::env(REPORTS_DIR)/$file
        if {![file exists $path]} {
            error "eco_cells_route: the marker report $path is missing"
        }
        set handle [open $path]
        set text [read $handle]
        close $handle
        set found [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
        set count [regexp -all {violation type:} $text]
        if {$count * 6 != [llength $found]} {
            error "eco_cells_route: $path lists $count markers and [expr {[llength $found] / 6}] boxes were read"
        }
        foreach {- mx1 my1 mx2 my2 layer} $found {
            if {[$tech findLayer $layer] eq "NULL"} {
                error "eco_cells_route: a marker in $path is on $layer, which the kit does not have"
            }
            lappend marks [list [expr {round($mx1 * $dbu) - $reach}] [expr {round($my1 * $dbu) - $reach}] \
                [expr {round($mx2 * $dbu) + $reach}] [expr {round($my2 * $dbu) + $reach}] $layer]
        }
        puts "eco_cells_route: $count markers read from $file"
    }
    if {![llength $marks]} {
        error "eco_cells_route: marker reports given but no marker in them"
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL" ||
            [$net getSigType] eq "CLOCK"} continue
        set pins [$net getTermBBox]
        set near {}
        foreach mark $marks {
            if {[overlaps [lrange $mark 0 3] [expr {[$pins xMin] - 10 * $dbu}] [expr {[$pins yMin] - 10 * $dbu}] \
                    [expr {[$pins xMax] + 10 * $dbu}] [expr {[$pins yMax] + 10 * $dbu}]]} {
                lappend near $mark
            }
        }
        if {![llength $near]} continue
        set hit 0
        foreach shape [eco_wire_shapes [$net getWire]] {
            if {[llength $shape] == 5} {
                set layers [list [lindex $shape 0]]
            } else {
                set via [lindex $shape 0]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            }
            set box [shape_box $shape]
            foreach mark $near {
                if {[lindex $mark 4] in $layers && [overlaps [lrange $mark 0 3] {*}$box]} {
                    set hit 1
                    break
                }
            }
            if {$hit} break
        }
        if {$hit} {
            odb::dbWire_destroy [$net getWire]
            dict set routed [$net getName] $net
            lappend released [$net getName]
            puts "eco_cells_route: [$net getName] lies at a marker of an earlier attempt and is routed again"
        }
    }
    puts "eco_cells_route: [llength $released] nets released at [llength $marks] markers"
}

# the window
# The open nets' pins and guides, widened by 3 um, which is well past the
# reach of any spacing rule of the kit.
set window {}
dict for {name net} $routed {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        if {![llength $window]} {
            set window $box
        }
        lassign $window x1 y1 x2 y2
        set window [list [expr {min($x1, [lindex $box 0])}] [expr {min($y1, [lindex $box 1])}] \
            [expr {max($x2, [lindex $box 2])}] [expr {max($y2, [lindex $box 3])}]]
    }
}
set margin [expr {3 * $dbu}]
lassign $window x1 y1 x2 y2
set die [$block getDieArea]
set window [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
    [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
puts [format "eco_cells_route: %d nets to route in a window of %.1f x %.1f um at (%.1f, %.1f)" \
    [dict size $routed] [expr {([lindex $window 2] - [lindex $window 0]) / double($dbu)}] \
    [expr {([lindex $window 3] - [lindex $window 1]) / double($dbu)}] \
    [expr {[lindex $window 0] / double($dbu)}] [expr {[lindex $window 1] / double($dbu)}]]

# the cut-down block
# The detailed router cannot work on part of a block. With two nets open on
# run 14's database, its first pass went over the whole die and held 28 GB a
# tenth of the way through. So nets with wires in the window are held as
# special nets with the same shapes, which the router takes as obstacles, and
# every other signal net and every cell outside the window goes. Nothing of
# this copy is kept, so don't-touch marks are cleared first.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set held 0
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set shapes {}
    set pins [$net getTermBBox]
    if {[$net getWire] ne "NULL" && [overlaps $window [expr {[$pins xMin] - 10 * $dbu}] [expr {[$pins yMin] - 10 * $dbu}] \
            [expr {[$pins xMax] + 10 * $dbu}] [expr {[$pins yMax] + 10 * $dbu}]]} {
        set shapes [eco_wire_shapes [$net getWire]]
    }
    set inside 0
    foreach shape $shapes {
        if {[overlaps $window {*}[shape_box $shape]]} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        odb::dbNet_destroy $net
        incr removed
        continue
    }
    odb::dbWire_destroy [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    # The router reads a special wire of shape NONE as a path along the box
    # and extends both of its ends by half the width, so a held wire would
    # reach 9 nm past its real end on M2 and M3. Run 20b's routes, made against
    # those longer ends, broke the 20 nm corner spacing to the real ones 22
    # times. Any other shape type is read with its ends cut at the box, so the
    # router sees each wire as it is.
    foreach shape $shapes {
        if {[llength $shape] == 5} {
            lassign $shape layer sx1 sy1 sx2 sy2
            odb::dbSBox_create $swire [$tech findLayer $layer] $sx1 $sy1 $sx2 $sy2 COREWIRE
        } else {
            lassign $shape via x y
            odb::dbSBox_create $swire $via $x $y NONE
        }
    }
    # A special net with signal pins crashed the router at the end of its run
    # (a corrupted heap), so the held nets give up their pins, which the
    # router then treats as pins of no net. Those it does not route around,
    # so each such pin is drawn again as a blockage below.
    $net clearGuides
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    foreach bterm [$net getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
    $net setSpecial
    incr held
}
set cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![overlaps $window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbInst_destroy $inst
    } else {
        incr cells
    }
}

# The pins of no net as blockages
# The router does not keep its wires off a pin that has no net: run 22's
# first route ran an ECO net on M2 across a held scan flop's SE pin, whose M2
# shape is 1 um long, and reported the short with that pin in each of its last
# eight passes without moving the wire. A blockage over each shape of such a
# pin on a routing layer is an obstacle that it does route around, with its
# spacing, as it would round the pin of another net in the whole block.
set blocked 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} continue
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            if {[$layer getType] ne "ROUTING"} continue
            odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            incr blocked
        }
    }
}
puts "eco_cells_route: $blocked pin shapes of no net drawn as blockages"

# blockages that keep the new routes in the window
lassign $window x1 y1 x2 y2
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    foreach box [list [list [$die xMin] [$die yMin] $x1 [$die yMax]] [list $x2 [$die yMin] [$die xMax] [$die yMax]] \
            [list $x1 [$die yMin] $x2 $y1] [list $x1 $y2 $x2 [$die yMax]]] {
        lassign $box bx1 by1 bx2 by2
        if {$bx2 > $bx1 && $by2 > $by1} {
            odb::dbObstruction_create $block $layer $bx1 $by1 $bx2 $by2
        }
    }
}
puts "eco_cells_route: $held nets held as special nets, $removed nets and all but $cells cells taken out"

# detailed route, with the flow's settings
set drc_report $::env(REPORTS_DIR)/$::env(ABALONE_ECO_DRC)
file delete -force $drc_report
set start [clock seconds]
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
puts "eco_cells_route: detailed routing took [expr {[clock seconds] - $start}] s"
if {![design_is_routed -verbose]} {
    error "eco_cells_route: nets are left unrouted"
}
set handle [open $drc_report]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "eco_cells_route: the router leaves $violations violations"

# Only the routed nets leave this session, as DEF for eco_cells_splice.tcl,
# with the list of the nets released here for eco_cells_drc.tcl.
write_def $::env(RESULTS_DIR)/$::env(ABALONE_ECO_DEF)
set handle [open $::env(RESULTS_DIR)/$::env(ABALONE_ECO_DEF).released w]
foreach name $released {
    puts $handle [list $name]
}
close $handle
