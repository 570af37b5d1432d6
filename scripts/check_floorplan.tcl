# Floorplan and scan targets on a placed database

set failures 0
set checked 0
set skips 0
set opened 0

# open items
# A miss listed in signoff/pending as floorplan/ITEM (spaces as underscores) is
# printed as OPEN and does not fail the check. A listed item that passes does.
set pending {}
set pending_file [file join [file dirname [file dirname [file normalize [info script]]]] signoff pending]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^floorplan/(\S+)} $line -> key]} {
            dict set pending $key 1
        }
    }
    close $handle
}

proc result {item ok figure} {
    incr ::checked
    set key [string map {" " _} [string trim $item]]
    set listed [dict exists $::pending $key]
    if {$ok && $listed} {
        incr ::failures
        puts [format "%-4s %-24s %s (listed in signoff/pending, but met: remove the row)" MISS $item $figure]
        return
    }
    if {!$ok && $listed} {
        incr ::opened
        puts [format "%-4s %-24s %s" OPEN $item $figure]
        return
    }
    if {!$ok} {
        incr ::failures
    }
    puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "MISS"}] $item $figure]
}

proc skipped {item reason} {
    incr ::skips
    puts [format "%-4s %-24s %s" skip $item $reason]
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

source [file join [file dirname [file normalize [info script]]] geometry.tcl]

proc box_um {rect} {
    return [list [plan_um [$rect xMin]] [plan_um [$rect yMin]] [plan_um [$rect xMax]] [plan_um [$rect yMax]]]
}

proc inside {inner outer {tolerance 0.001}} {
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    return [expr {$ix0 >= $ox0 - $tolerance && $iy0 >= $oy0 - $tolerance &&
                  $ix1 <= $ox1 + $tolerance && $iy1 <= $oy1 + $tolerance}]
}

# settings
proc check_settings {} {
    set expected {
        MAX_ROUTING_LAYER M7
        MIN_ROUTING_LAYER M2
        CORE_UTILIZATION 53.6
        CORE_ASPECT_RATIO 0.5
        MACRO_PLACE_HALO {2 2}
        MACRO_ROWS_HALO_X 2
        MACRO_ROWS_HALO_Y 2
        RECEIVE_BAND 12
        CORNERS {slow fast}
    }
    dict for {name value} $expected {
        set actual [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]
        result "setting $name" [expr {$actual eq $value}] "$actual, wanted $value"
    }
    result "setting RECEIVE_REACH" [expr {$::env(RECEIVE_REACH) <= 10}] "$::env(RECEIVE_REACH) um, at most 10"
    set channel_rows [expr {$::env(MACRO_CHANNEL) - 2 * [lindex $::env(MACRO_PLACE_HALO) 0]}]
    result "channel rows" [expr {$channel_rows >= 14}] "$channel_rows um, at least 14"
    set clocks $::env(SCAN_CHAIN_CLOCKS)
    result "setting SCAN_CHAIN_CLOCKS" [expr {[llength $clocks] == 8 &&
        [lsort -unique $clocks] eq {clk_core clk_half clk_qtr clk_rx}}] $clocks
}

# die and utilization
proc check_die {plan} {
    set block [plan_block]
    lassign [box_um [$block getDieArea]] x0 y0 x1 y1
    set ratio [expr {($x1 - $x0) / ($y1 - $y0)}]
    result "die 2:1 west-east" [near $ratio 2.0 0.04] [format "%.1f x %.1f um, %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $ratio]

    lassign [dict get $plan core] cx0 cy0 cx1 cy1
    set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
    set start [expr {[plan_property plan_design_area] / $core_area}]
    result "starting utilization" [near $start 0.53 0.01] [format "%.1f%% of the core from the synthesized area" [expr {100 * $start}]]
}

# Cell area and free area inside a box, where macros and their halos are not free
proc box_use {box macros halo} {
    set free [overlap $box $box]
    foreach macro $macros {
        set free [expr {$free - [overlap $box [grow $macro $halo]]}]
    }
    set used 0.0
    foreach inst [[plan_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set used [expr {$used + [overlap $box [box_um [$inst getBBox]]]}]
    }
    return [list $used $free]
}

proc check_utilization {plan macros} {
    set halo [dict get $plan halo]
    lassign [box_use [dict get $plan core] $macros $halo] used free
    set average [expr {$used / $free}]
    result "placed utilization" [expr {$average <= 0.70}] [format "%.1f%% of the free core, at most 70%%" [expr {100 * $average}]]

    lassign [dict get $plan column] x0 y0 column_x band_y
    lassign [dict get $plan table] - table_y0 - table_y1
    lassign [dict get $plan core] - - x1 y1
    set regions [dict create \
        "real-time south" [list $x0 $y0 $column_x $table_y0] \
        "region tables" [dict get $plan table] \
        "real-time north" [list $x0 $table_y1 $column_x $band_y] \
        "adaptation" [list $column_x $y0 $x1 $band_y] \
        "receive band" [list $x0 $band_y $x1 $y1]]
    dict for {name box} $regions {
        lassign [box_use $box $macros $halo] used free
        set share [expr {$used / $free}]
        result "utilization $name" [expr {$share <= $average + 0.10}] \
            [format "%.1f%%, at most the average + 10 points" [expr {100 * $share}]]
    }
}

# members of the placement regions
proc check_members {plan} {
    set reach [dict get $plan reach]
    lassign [dict get $plan core] x0 - x1 -
    foreach {item units box} [list "real-time column" $::env(REALTIME_UNITS) [dict get $plan column] \
                                   "region tables" $::env(TABLE_UNITS) [dict get $plan table]] {
        set outside 0
        set insts [plan_unit_instances $units]
        foreach inst $insts {
            if {![inside [box_um [$inst getBBox]] [grow $box 1.0]]} {
                incr outside
            }
        }
        set figure "$outside of [llength $insts] more than 1 um outside"
        if {$::env(FLOW_REGIONS)} {
            result "$item members" [expr {[llength $insts] > 0 && $outside == 0}] $figure
        } else {
            skipped "$item members" "$figure; not held, since FLOW_REGIONS is 0"
        }
    }
    foreach {item ports side} {"receive stage one" rx_in* west "receive stage two" rx_out* east} {
        set far 0
        set flops {}
        foreach inst [plan_port_flops $ports] {
            if {[[$inst getMaster] isSequential]} {
                lappend flops $inst
            }
        }
        foreach flop $flops {
            lassign [box_um [$flop getBBox]] fx0 - fx1 -
            set distance [expr {$side eq "west" ? $fx1 - $x0 : $x1 - $fx0}]
            if {$distance > 10.0} {
                incr far
            }
        }
        result $item [expr {[llength $flops] == 129 && $far == 0}] "[llength $flops] flops, $far beyond 10 um of the $side pins"
    }
}

# macros
proc check_macros {plan} {
    set block [plan_block]
    set halo [dict get $plan halo]
    set core [dict get $plan core]
    lassign $core cx0 cy0 cx1 cy1
    set band_y [dict get $plan band_y]
    set boxes {}
    dict for {pattern place} [dict get $plan macro] {
        lassign $place master x y orient
        set macro [plan_macro $master $pattern]
        set box [box_um [$macro getBBox]]
        dict set boxes [$macro getName] $box
        set where [expr {[near [lindex $box 0] $x 0.1] && [near [lindex $box 1] $y 0.1]}]
        set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
        result "macro [$macro getName]" [expr {$where && $fixed && [$macro getOrient] eq $orient}] \
            [format "(%.2f, %.2f) %s %s, planned (%.2f, %.2f) %s" {*}[lrange $box 0 1] [$macro getOrient] \
                [$macro getPlacementStatus] $x $y $orient]
        result "macro [$macro getName] band" [expr {[inside $box $core] && [lindex $box 3] <= $band_y}] \
            [format "top at %.2f um, band from %.2f um" [lindex $box 3] $band_y]
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr count
        }
    }
    result "macro count" [expr {$count == [dict size $boxes]}] "$count in the database, [dict size $boxes] in the plan"

    # flush edges and facing pairs
    set cap_ref0 [dict get $boxes [[plan_macro fakeram_256x64 *u_cap_ref0*] getName]]
    set cap_fb0 [dict get $boxes [[plan_macro fakeram_256x64 *u_cap_fb0*] getName]]
    set bank0 [dict get $boxes [[plan_macro fakeregfile_128x64 *u_bank0*] getName]]
    set bank1 [dict get $boxes [[plan_macro fakeregfile_128x64 *u_bank1*] getName]]
    set coef [dict get $boxes [[plan_macro fakeram7_64x28 *u_coef*] getName]]
    result "capture flush south" [near [lindex $cap_ref0 1] $cy0 0.1] [format "at %.2f um" [lindex $cap_ref0 1]]
    result "capture channel" [near [expr {[lindex $cap_fb0 0] - [lindex $cap_ref0 2]}] $::env(MACRO_CHANNEL) 0.1] \
        [format "%.2f um between the pair" [expr {[lindex $cap_fb0 0] - [lindex $cap_ref0 2]}]]
    result "banks flush south-east" [expr {[near [lindex $bank1 2] $cx1 0.1] && [near [lindex $bank0 1] $cy0 0.1]}] \
        [format "east side at %.2f um of %.2f" [lindex $bank1 2] $cx1]
    result "bank channel" [near [expr {[lindex $bank1 0] - [lindex $bank0 2]}] $::env(MACRO_CHANNEL) 0.1] \
        [format "%.2f um between the pair" [expr {[lindex $bank1 0] - [lindex $bank0 2]}]]
    result "u_coef north-east" [expr {[near [lindex $coef 2] $cx1 0.1] && [lindex $coef 1] > ($cy0 + $cy1) / 2}] \
        [format "(%.2f, %.2f)" {*}[lrange $coef 0 1]]

    # no overlaps, and nothing placed in a halo
    set clashes 0
    set names [dict keys $boxes]
    foreach a $names {
        foreach b $names {
            if {$a < $b && [overlap [dict get $boxes $a] [dict get $boxes $b]] > 0} {
                incr clashes
            }
        }
    }
    result "macro overlaps" [expr {$clashes == 0}] "$clashes"
    set rows 0
    foreach row [$block getRows] {
        set row_box [box_um [$row getBBox]]
        foreach box [dict values $boxes] {
            if {[overlap $row_box [grow $box [expr {$halo - 0.001}]]] > 0} {
                incr rows
                break
            }
        }
    }
    result "macro halo rows" [expr {$rows == 0}] "$rows rows within $halo um of a macro"

    # Global placement leaves cells over the halos and the macros themselves,
    # which legalization moves onto the rows, so the cells are held only after it.
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [box_um [$inst getBBox]]
        foreach box [dict values $boxes] {
            if {[overlap $cell [grow $box [expr {$halo - 0.001}]]] > 0} {
                incr intruders
                break
            }
        }
    }
    if {$::check_stage eq "global"} {
        skipped "macro halos" "$intruders cells within $halo um of a macro; not held before detailed placement"
    } else {
        result "macro halos" [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"
    }
    set macros {}
    foreach name [dict keys $boxes] {
        lappend macros [$block findInst $name]
    }
    check_macro_spacing $macros
    return [dict values $boxes]
}

# A macro's shapes in the die's frame, for the orientations that the plan uses
proc macro_shapes {inst kind} {
    lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
    set master [$inst getMaster]
    set width [plan_um [$master getWidth]]
    set height [plan_um [$master getHeight]]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
        error "macro [$inst getName]: orientation $orient is not handled"
    }
    set geometry {}
    if {$kind eq "pins"} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                lappend geometry {*}[$mpin getGeometry]
            }
        }
    } else {
        set geometry [$master getObstructions]
    }
    set shapes {}
    foreach shape $geometry {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        lassign [box_um $shape] x0 y0 x1 y1
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend shapes [list [$layer getName] [expr {$bx0 + $x0}] [expr {$by0 + $y0}] [expr {$bx0 + $x1}] [expr {$by0 + $y1}]]
    }
    return $shapes
}

# Every signal pin of a macro keeps the wide-metal spacing of its layer from the
# obstructions of the macros beside it. The technology LEF's spacing tables
# for M4 and M5 want 72 nm beside metal wider than 24 nm (M6: wider than 32),
# and a macro's obstruction is such metal. The detailed router cannot mend a
# pin that is too close. A pin on another layer is not measured and fails.
# The macros are the plan's, which the macro count holds to the database's.
proc check_macro_spacing {macros} {
    set wide_spacing {M4 0.072 M5 0.072 M6 0.072}
    set unmeasured 0
    set closest ""
    set worst 1e9
    set pairs 0
    foreach a $macros {
        set box_a [box_um [$a getBBox]]
        foreach b $macros {
            if {$a eq $b} continue
            set box_b [box_um [$b getBBox]]
            if {[overlap [grow $box_a 1.0] $box_b] <= 0} continue
            incr pairs
            set obstructions [macro_shapes $b obstructions]
            foreach pin [macro_shapes $a pins] {
                lassign $pin layer px0 py0 px1 py1
                if {![dict exists $wide_spacing $layer]} {
                    incr unmeasured
                    continue
                }
                foreach obstruction $obstructions {
                    lassign $obstruction olayer ox0 oy0 ox1 oy1
                    if {$olayer ne $layer} continue
                    set dx [expr {max(0.0, max($ox0 - $px1, $px0 - $ox1))}]
                    set dy [expr {max(0.0, max($oy0 - $py1, $py0 - $oy1))}]
                    set distance [expr {hypot($dx, $dy)}]
                    set margin [expr {$distance - [dict get $wide_spacing $layer]}]
                    if {$margin < $worst} {
                        set worst $margin
                        set closest [format "%s pin at (%.3f, %.3f) %.3f um from %s on %s" \
                            [$a getName] $px0 $py0 $distance [$b getName] $layer]
                    }
                }
            }
        }
    }
    if {$pairs == 0} {
        result "macro pin spacing" 1 "no macros within 1 um of each other"
    } elseif {$unmeasured} {
        result "macro pin spacing" 0 "$unmeasured pin shapes on layers without a spacing rule here"
    } else {
        result "macro pin spacing" [expr {$worst >= -0.0005}] \
            [format "%d neighbouring pairs; closest: %s (%.3f um to spare)" $pairs $closest $worst]
    }
}

# Pin edges from the port table of the interface specification
proc interface_edges {} {
    set document [file join $::env(ABALONE_FLOW) .. doc interface.rst]
    set file [open $document]
    set edges {}
    foreach line [split [read $file] "\n"] {
        set columns [regexp -all -inline {\S(?:\S| (?! ))*} $line]
        set edge ""
        foreach word [lrange [split [join [lrange $columns 1 end]]] 0 6] {
            if {$word in {north south east west}} {
                set edge $word
                break
            }
        }
        if {$edge eq ""} continue
        foreach name [split [lindex $columns 0] ","] {
            dict set edges [string trim $name] $edge
        }
    }
    close $file
    if {![dict size $edges]} {
        error "no port table found in $document"
    }
    return $edges
}

proc check_pins {plan} {
    set block [plan_block]
    lassign [box_um [$block getDieArea]] x0 y0 x1 y1
    set band_y [dict get $plan band_y]
    set edges [interface_edges]
    set wrong {}
    set unplaced 0
    set layers {}
    set outside_band 0
    set unlisted {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set base [regsub {\[\d+\]$} $name ""]
        set wanted ""
        dict for {pattern edge} $edges {
            if {[string match $pattern $base]} {
                set wanted $edge
            }
        }
        if {$wanted eq ""} {
            lappend unlisted $name
            continue
        }
        set bpins [$bterm getBPins]
        if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
            incr unplaced
            continue
        }
        set shape [lindex [[lindex $bpins 0] getBoxes] 0]
        lassign [box_um $shape] px0 py0 px1 py1
        dict set layers [[$shape getTechLayer] getName] 1
        set edge [expr {$py1 >= $y1 - 0.01 ? "north" : $py0 <= $y0 + 0.01 ? "south" :
                        $px0 <= $x0 + 0.01 ? "west" : $px1 >= $x1 - 0.01 ? "east" : "inside"}]
        if {$edge ne $wanted} {
            lappend wrong "$name $edge"
        }
        if {[string match rx_* $name] && $py0 < $band_y - 0.01} {
            incr outside_band
        }
    }
    result "pins listed" [expr {![llength $unlisted]}] "[llength $unlisted] not in the port table [lrange $unlisted 0 4]"
    result "pins placed" [expr {$unplaced == 0}] "$unplaced not placed"
    result "pin edges" [expr {![llength $wrong]}] "[llength $wrong] on the wrong edge [lrange $wrong 0 4]"
    result "receive pins in band" [expr {$outside_band == 0}] "$outside_band below the band"
    set high [lsearch -all -inline -not -regexp [dict keys $layers] {^M[2-7]$}]
    result "pin layers" [expr {![llength $high]}] "[lsort [dict keys $layers]]"
}

# scan chains, traced from scan_in to scan_out
proc pin_clocks {pin} {
    return [lsort -unique [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]]
}

# The SI pins and nets that a net reaches through repeaters that repair put in
proc next_scan_inputs {net} {
    set found {}
    set nets [list $net]
    set reached [list $net]
    for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[plan_is_repeater $inst] && [$inst getFirstOutput] ne "NULL"} {
                    set onward [[$inst getFirstOutput] getNet]
                    if {$onward ne "NULL"} {
                        lappend next $onward
                        lappend reached $onward
                    }
                }
            }
        }
        set nets $next
    }
    return [list $found $reached]
}

proc check_chains {} {
    set block [plan_block]
    set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
    array set on_chain {}
    for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
        set wanted [lindex $chain_clocks $chain]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set net [$scan_in getNet]
        set flops {}
        set foreign 0
        set broken ""
        while {1} {
            lassign [next_scan_inputs $net] next reached
            if {[llength $next] != 1} {
                if {[llength $next] > 1} {
                    set broken "fans out at [$net getName]"
                }
                break
            }
            set flop [lindex $next 0]
            if {[info exists on_chain($flop)] || [llength $flops] > 100000} {
                set broken "loops at [$flop getName]"
                break
            }
            lappend flops $flop
            set on_chain($flop) $chain
            if {[pin_clocks [$flop getName]/CLK] ne $wanted} {
                incr foreign
            }
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set broken "stops at [$flop getName]"
                break
            }
        }
        lassign [next_scan_inputs $net] - reached
        set ends [expr {$broken eq "" && [llength $flops] && [$scan_out getNet] in $reached}]
        result "scan chain $chain" [expr {$ends && $foreign == 0}] \
            "[llength $flops] flops on $wanted, $foreign on another clock[expr {$ends ? "" : ", not ending on scan_out: $broken"}]"
    }

    # every register is on a chain but the synchronizers and the dividers
    set dividers [plan_divider_flops]
    set left {}
    set synchronizers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[info exists on_chain($inst)] || $inst in $dividers} continue
        if {[string match DFFASR* [$master getName]]} {
            incr synchronizers
            continue
        }
        lappend left [$inst getName]
    }
    set ends_on_divider 0
    foreach flop $dividers {
        if {[info exists on_chain($flop)]} {
            incr ends_on_divider
        }
    }
    result "registers on chains" [expr {![llength $left] && !$ends_on_divider}] \
        "[array size on_chain] on chains, $synchronizers synchronizer flops and 2 dividers off, [llength $left] others off [lrange $left 0 3]"
}

# threshold voltage share
proc check_vt {} {
    set cells 0
    set slvt 0
    foreach inst [[plan_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    result "SLVT share" [expr {$cells > 0 && $slvt <= 0.35 * $cells}] \
        [format "%d of %d cells, %.1f%%, at most 35%%" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
}

# grid layers
proc check_layers {} {
    set block [plan_block]
    set supply_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    dict set supply_layers [[$wire getTechLayer] getName] 1
                }
            }
        }
    }
    set layers [lsort [dict keys $supply_layers]]
    set missing {}
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        if {$layer ni $layers} {
            lappend missing $layer
        }
    }
    set stray [lsearch -all -inline -not -regexp $layers {^M[1-9]$}]
    result "grid layers" [expr {![llength $missing] && ![llength $stray]}] "$layers, missing [llength $missing]"
}

if {[catch {
    source $::env(ABALONE_FLOW)/plan.tcl
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    # CHECK_STAGE is global for a database from global placement, or placed
    # (the default) after detailed placement. CHECK_ODB names the database,
    # and its SDC lies beside it.
    set check_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
    if {$check_stage ni {global placed}} {
        error "CHECK_STAGE is '$check_stage', not global or placed"
    }
    read_db $::env(CHECK_ODB)
    read_sdc [file rootname $::env(CHECK_ODB)].sdc
    puts "check_floorplan: $::env(CHECK_ODB), after [expr {$check_stage eq "global" ? "global" : "detailed"}] placement"

    check_settings
    set plan [plan_geometry]
    check_die $plan
    set macros [check_macros $plan]
    check_utilization $plan $macros
    check_members $plan
    check_pins $plan
    check_chains
    check_vt
    check_layers
} message]} {
    puts "MISS check could not run: $message"
    exit 1
}

puts "check_floorplan: $checked items, $failures missed, $opened open in signoff/pending, $skips not held"
exit [expr {$failures ? 1 : 0}]
