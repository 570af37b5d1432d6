# Hand-off timing views in OpenSTA: the netlist with its parasitics at every
# corner and the block's Liberty models, or one mode's constraints on the netlist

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
    set report [with_output_to_variable check_setup -verbose]
    puts $report
    expect {[string trim $report] eq ""} "check_setup on $design.$mode.sdc is not clean"
    finish "$design.$mode.sdc"
    exit
}

# netlist and parasitics
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    read_corner_libraries $corner $corner
}
read_verilog $out/$design.v
link_design $design
set ports [lsort [lmap port [get_ports *] {get_name $port}]]
puts "handoff_check: $design.v: [llength [get_cells *]] instances, [llength $ports] ports"
foreach corner $corners {
    read_spef -corner $corner $out/${design}_$corner.spef
}
set report [with_output_to_variable report_parasitic_annotation]
puts $report
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    expect 0 "report_parasitic_annotation gave no count"
} else {
    expect {$unannotated == 0} "$unannotated drivers have no parasitics"
}
if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    expect 0 "report_parasitic_annotation gave no count of partial annotations"
} else {
    expect {$partial == 0} "$partial drivers are partly annotated"
}

# models
# Each model must have a pin for every port of the netlist and no other, and
# arcs at the ports of its mode's port clocks. write_timing_model gives none to
# a port on a clock generated inside the block, so the AXI4-Lite ports and the
# chains on the divided clocks are counted, not required.
set required {func {tx_* fb_* dac_* half_phase rx_in* rx_out*} shift {scan_in* scan_out*}}
foreach mode {func shift} {
    foreach corner $corners {
        set library ${design}_${mode}_$corner
        read_liberty $out/$library.lib
        set cell [get_lib_cells -quiet $library/$design]
        if {$cell eq ""} {
            expect 0 "$library.lib has no cell $design"
            continue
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
        set missing {}
        foreach port [get_ports [dict get $required $mode]] {
            if {![dict exists $ends [get_name $port]]} {
                lappend missing [get_name $port]
            }
        }
        expect {[llength $missing] == 0} "$library.lib has no arc at [llength $missing] ports, such as [lindex $missing 0]"
        set bare {}
        foreach port $ports {
            if {![dict exists $ends $port]} {
                dict incr bare [regsub {\[\d+\]$} $port ""]
            }
        }
        puts "handoff_check: $library.lib: [llength $pins] pins, $arcs arcs, no arc at [lsort -stride 2 $bare]"
    }
}
finish "netlist, parasitics and models"
