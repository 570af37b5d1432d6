# Scan chains stitched again once the tree is built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {20 * 0.27 * $dbu}]

# the flop whose QN drives a pin, through buffers; "" at a port
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 32} {incr step} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan_restitch: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            return $inst
        }
        if {![string match BUF* $master]} {
            error "scan_restitch: [$net getName] is driven by [$inst getName] ($master)"
        }
        lappend ::scan_buffers $inst
        set net [[$inst getFirstInput] getNet]
    }
    error "scan_restitch: no scan flop within 32 stages of [$iterm getName]"
}

# the clock gate above a leaf net, or "" for a free branch
proc leaf_gate {net} {
    for {set step 0} {$step < 32} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$inst getFirstInput] getNet]
    }
    return ""
}

proc serpentine {x y band} {
    set row [expr {int($y / $band)}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

set ::scan_buffers {}
set report_lines {}
set chain_count [llength $::env(SCAN_CHAIN_CLOCKS)]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [lindex $::env(SCAN_CHAIN_CLOCKS) $chain]

    # the chain as stitched, from scan_out back to scan_in
    # The port is driven by the last flop itself, or by a buffer after it.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_driver [[$out_port getNet] getFirstOutput]
    set out_sink ""
    if {[string match SDFH* [[[$out_driver getInst] getMaster] getName]]} {
        set flop [$out_driver getInst]
    } else {
        set out_sink [[$out_driver getInst] getFirstInput]
        set flop [scan_source $out_sink]
    }
    set members {}
    while {$flop ne ""} {
        set members [linsert $members 0 $flop]
        set first_si [$flop findITerm SI]
        set flop [scan_source $first_si]
    }
    set in_net [$first_si getNet]

    # new order: by gate, then by leaf, then along the leaf
    # A chain stitched by location before the tree can join two branches whose
    # clocks part by tens of ps, which is where run 14's last hold miss lay.
    # Ordered this way, nearly every link joins two flops on one leaf net. Each
    # chain keeps its flops and its ports.
    set keyed {}
    foreach inst $members {
        set leaf [[$inst findITerm CLK] getNet]
        lassign [[[$leaf getFirstOutput] getInst] getLocation] lx ly
        lassign [$inst getLocation] x y
        lappend keyed [list [leaf_gate $leaf] {*}[serpentine $lx $ly $band] [$leaf getName] \
            {*}[serpentine $x $y $band] $inst]
    }
    set ordered [lmap entry [lsort -dictionary -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
        [lsort -index 3 [lsort -integer -index 4 [lsort -integer -index 5 $keyed]]]]]] {lindex $entry end}]

    # links
    set net $in_net
    set crossings 0
    set previous ""
    foreach inst $ordered {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $net} {
            $si disconnect
            $si connect $net
        }
        if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            incr crossings
        }
        set previous $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {$out_sink eq ""} {
        if {[$out_port getNet] ne $net} {
            $out_port disconnect
            $out_port connect $net
        }
    } elseif {[$out_sink getNet] ne $net} {
        $out_sink disconnect
        $out_sink connect $net
    }
    lappend report_lines "$chain $clock [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
    puts "scan_restitch: chain $chain on $clock, [llength $ordered] flops, $crossings links between leaves"
}

# buffers that served only old links, found first and then removed once each
set dead {}
set pending [lsort -unique [lmap inst $::scan_buffers {$inst getName}]]
while {[llength $pending]} {
    set next {}
    foreach name $pending {
        if {[dict exists $dead $name]} continue
        set inst [$block findInst $name]
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]]} continue
        set loads 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $dead [[$iterm getInst] getName]]} {
                incr loads
            }
        }
        if {$loads} continue
        dict set dead $name [$output getName]
        set driver [[[$inst getFirstInput] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend next [[$driver getInst] getName]
        }
    }
    set pending [lsort -unique $next]
}
dict for {name net_name} $dead {
    odb::dbInst_destroy [$block findInst $name]
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "scan_restitch: [dict size $dead] buffers on old links removed"

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"
foreach line $report_lines {
    puts $report $line
}
close $report
