# Cell ECO routes spliced into the database as routed

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(ABALONE_ECO_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The NETS section of the DEF, as the odb writer gives a detailed route:
# paths of points, vias and patches. Anything else stops the session. The
# result holds each net's pins and its paths.
proc read_routes {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {\nNETS [0-9]+ ;(.*)\nEND NETS} $text -> section]} {
        error "eco_cells_splice: $file has no NETS section"
    }
    set tokens [regexp -all -inline {\S+} $section]
    set routes {}
    set state none
    set count [llength $tokens]
    for {set i 0} {$i < $count} {incr i} {
        set token [lindex $tokens $i]
        switch -- $state {
            none {
                if {$token ne "-"} {
                    error "eco_cells_splice: unexpected $token between nets"
                }
                set name [lindex $tokens [incr i]]
                set pins {}
                set paths {}
                set state pins
            }
            pins {
                if {$token eq "("} {
                    lappend pins [lrange $tokens [expr {$i + 1}] [expr {$i + 2}]]
                    incr i 3
                } elseif {$token eq "+"} {
                    set keyword [lindex $tokens [incr i]]
                    if {$keyword in {ROUTED FIXED COVER}} {
                        set path [list [lindex $tokens [incr i]]]
                        set x {}
                        set y {}
                        set state route
                    } elseif {$keyword eq "USE"} {
                        incr i
                    } else {
                        error "eco_cells_splice: net $name has + $keyword"
                    }
                } elseif {$token eq ";"} {
                    dict set routes $name [list $pins $paths]
                    set state none
                } else {
                    error "eco_cells_splice: unexpected $token in the pins of $name"
                }
            }
            route {
                if {$token eq "("} {
                    # two coordinates and an optional extension, then ")"
                    set values [lrange $tokens [expr {$i + 1}] [expr {$i + 4}]]
                    set close [lsearch -exact $values ")"]
                    if {$close < 2} {
                        error "eco_cells_splice: unreadable point in the route of $name: [lrange $values 0 3]"
                    }
                    set values [lrange $values 0 [expr {$close - 1}]]
                    incr i [expr {[llength $values] + 1}]
                    if {[lindex $values 0] ne "*"} {
                        set x [lindex $values 0]
                    }
                    if {[lindex $values 1] ne "*"} {
                        set y [lindex $values 1]
                    }
                    lappend path [list point $x $y {*}[lrange $values 2 end]]
                } elseif {$token eq "RECT"} {
                    lappend path [list rect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]]
                    incr i 6
                } elseif {$token eq "NEW" || $token eq ";"} {
                    lappend paths $path
                    if {$token eq ";"} {
                        dict set routes $name [list $pins $paths]
                        set state none
                    } else {
                        set path [list [lindex $tokens [incr i]]]
                    }
                } elseif {$token in {VIRTUAL MASK STYLE TAPER TAPERRULE SHAPE +}} {
                    error "eco_cells_splice: net $name has $token in its route, which this reader does not take"
                } else {
                    lappend path [list via $token]
                }
            }
        }
    }
    return $routes
}

# Each routed net must join the same pins here, and its wires, if any, are
# replaced path by path.
set routes [read_routes $::env(RESULTS_DIR)/$::env(ABALONE_ECO_DEF)]
set encoder [odb::dbWireEncoder]
set segments 0
dict for {name route} $routes {
    lassign $route route_pins route_paths
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_cells_splice: the routed net $name is not in the database"
    }
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {$pins ne [lsort $route_pins]} {
        error "eco_cells_splice: $name joins $route_pins in the route and $pins here"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    foreach path $route_paths {
        set layer [$tech findLayer [lindex $path 0]]
        if {$layer eq "NULL"} {
            error "eco_cells_splice: no layer [lindex $path 0]"
        }
        $encoder newPath $layer ROUTED
        foreach item [lrange $path 1 end] {
            switch [lindex $item 0] {
                point {
                    $encoder addPoint {*}[lrange $item 1 end]
                }
                rect {
                    $encoder addRect {*}[lrange $item 1 end]
                }
                via {
                    set via [$tech findVia [lindex $item 1]]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } elseif {[set via [$block findVia [lindex $item 1]]] ne "NULL"} {
                        $encoder addVia $via
                    } else {
                        error "eco_cells_splice: no via [lindex $item 1] for $name"
                    }
                }
            }
        }
        incr segments
    }
    $encoder end
    puts "eco_cells_splice: $name routed, [llength $route_paths] paths"
}
puts "eco_cells_splice: [dict size $routes] nets and $segments paths written"

if {![design_is_routed -verbose]} {
    error "eco_cells_splice: nets are left unrouted"
}
check_placement
write_db $::env(RESULTS_DIR)/$::env(ABALONE_ECO_OUT)
