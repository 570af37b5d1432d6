# Scan chains stitched by location after global placement, one clock domain each

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)

# scan flops by clock
foreach clock [lsort -unique $chain_clocks] {
    set flops($clock) {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
    if {[llength $clocks] != 1 || ![info exists flops($clocks)]} {
        error "scan_stitch: [$inst getName] is clocked by '$clocks', not by one chain clock"
    }
    lappend flops($clocks) $inst
}

# Serpentine order through bands of rows, so that each link is short.
set band [expr {20 * 0.27 * $dbu}]
proc serpentine_key {inst band} {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    return [list $row $along]
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_qn]
        $iterm connect $net
    }
    return $net
}

# The port buffers stay, so a chain starts behind scan_in's buffer and ends ahead of
# scan_out's, in place of the tie cell that held the port low.
proc port_side_net {bterm} {
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    }
    return $net
}

proc drive_port {bterm net} {
    set sink $bterm
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set sink [[$driver getInst] getFirstInput]
    }
    set old [$sink getNet]
    $sink disconnect
    $sink connect $net
    foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"
foreach clock [lsort -unique $chain_clocks] {
    set chains [lsearch -all $chain_clocks $clock]
    set keyed [lmap inst $flops($clock) {list {*}[serpentine_key $inst $band] $inst}]
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    set count [llength $ordered]
    set share [expr {($count + [llength $chains] - 1) / [llength $chains]}]
    set part 0
    foreach chain $chains {
        set members [lrange $ordered [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
        if {![llength $members]} {
            error "scan_stitch: chain $chain on $clock would be empty"
        }
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set net [port_side_net $scan_in]
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set net [output_net $block $inst]
        }
        drive_port $scan_out $net
        puts $report "$chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
        incr part
    }
}
close $report
puts "scan_stitch: chains written to $::env(REPORTS_DIR)/scan_chains.txt"
