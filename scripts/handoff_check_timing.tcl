# Hand-off timing views in OpenSTA: the netlist with its parasitics at one
# corner, one Liberty model, or one mode's constraints on the netlist

set design abalone_dpd
set project [file dirname [file dirname [file normalize [info script]]]]
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
source $project/scripts/handoff_corners.tcl
set failures {}

proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        lappend ::failures $message
        puts "handoff_check: $message"
    }
}

proc finish {what} {
    if {[llength $::failures]} {
        error "handoff_check: $what: [llength $::failures] faults"
    }
    puts "handoff_check: $what loaded"
}

# one mode's constraints
if {$step eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    read_corner_libraries SS
    read_verilog $out/$design.v
    link_design $design
    read_sdc $out/$design.$mode.sdc
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    puts "handoff_check: $design.$mode.sdc: clocks $clocks"
    expect {[llength $clocks] > 0} "$design.$mode.sdc declares no clock"
    sta::redirect_string_begin
    check_setup -verbose
    set report [sta::redirect_string_end]
    puts $report
    expect {[string trim $report] eq ""} "check_setup on $design.$mode.sdc is not clean"
    finish "$design.$mode.sdc"
    exit
}

# one Liberty model
# Each model must have a pin for every port of the netlist and no other, and
# arcs at the ports of its mode's port clocks. write_timing_model gives none to
# a port on a clock generated inside the block, so the AXI4-Lite ports and the
# chains on the divided clocks are counted, not required. The session reads
# the model alone, because two models of one cell, or the model beside the
# netlist, are taken as corners of each other. The ports come from the
# netlist's declarations.
if {$step eq "model"} {
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    set ports {}
    set netlist [open $out/$design.v]
    while {[gets $netlist line] >= 0 && ![regexp {^\s*wire\s} $line]} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                lappend ports $name
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    lappend ports "$name\[$bit\]"
                }
            }
        }
    }
    close $netlist
    set ports [lsort $ports]
    expect {[llength $ports] > 0} "no ports read from $design.v"

    set library ${design}_${mode}_$corner
    read_liberty $out/$library.lib
    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
        expect 0 "$library.lib has no cell $design"
        finish $library.lib
    }
    set pins {}
    foreach pin [get_lib_pins $library/$design/*] {
        if {![$pin is_bus]} {
            lappend pins [get_name $pin]
        }
    }
    set pins [lsort $pins]
    expect {$pins eq $ports} "$library.lib has [llength $pins] pins, the netlist [llength $ports] ports"

    set arcs 0
    set ends {}
    foreach arc_set [$cell timing_arc_sets] {
        incr arcs
        if {[$arc_set to] ne "NULL"} {
            dict set ends [get_name [$arc_set to]] 1
        }
    }
    set required [dict get {func {tx_* fb_* dac_* half_phase rx_in* rx_out*} shift {scan_in* scan_out*}} $mode]
    set missing {}
    set bare {}
    foreach port $ports {
        if {[dict exists $ends $port]} {
            continue
        }
        dict incr bare [regsub {\[\d+\]$} $port ""]
        foreach pattern $required {
            if {[string match $pattern $port]} {
                lappend missing $port
            }
        }
    }
    expect {[llength $missing] == 0} "$library.lib has no arc at [llength $missing] ports, such as [lindex $missing 0]"
    puts "handoff_check: $library.lib: [llength $pins] pins, $arcs arcs, no arc at [lsort -stride 2 $bare]"
    finish $library.lib
    exit
}

# netlist and parasitics
# One corner a session, as sign-off times them. With several loaded, the
# macros' shared views and the kit's FF RVT library, whose XOR and half-adder
# cells have arcs that the SS one lacks, each print warnings.
set corner $::env(HANDOFF_CORNER)
read_corner_libraries $corner
read_verilog $out/$design.v
link_design $design
set ports [lsort [lmap port [get_ports *] {get_name $port}]]
puts "handoff_check: $design.v: [llength [get_cells *]] instances, [llength $ports] ports"
read_spef $out/${design}_$corner.spef

# Every driver with a load must be annotated. The tree builder's dummy loads
# (clkload*) and the unread inputs drive nothing, so they have no net to
# annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    expect 0 "report_parasitic_annotation gave no counts"
    set unannotated 0
    set partial 0
}
set unloaded 0
foreach line [lrange [split $report "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    # A port's net has the port's name.
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        expect 0 "report_parasitic_annotation names $name, which the netlist lacks"
        continue
    }
    set others 0
    if {$net ni {"" NULL}} {
        set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$others > 0} {
        expect 0 "$name drives a load and has no parasitics in ${design}_$corner.spef"
    } else {
        incr unloaded
    }
}
expect {$partial == 0} "$partial drivers are partly annotated in ${design}_$corner.spef"
puts "handoff_check: ${design}_$corner.spef: $unannotated drivers not annotated, $unloaded of them without a load"

finish "netlist and parasitics at $corner"
