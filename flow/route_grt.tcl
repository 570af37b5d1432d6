# Before global routing: margins for the repair that follows it
#
# Run 5 repaired at global route to a worst setup slack of -12.4 ps at SS, and
# sign-off found -29.9 ps on the routed, extracted database: the global-route
# estimate was 17.5 ps optimistic. Slew read up to 22% over the 320 ps limit
# after routing on nets that global-route repair had passed. This repair aims
# above those gaps; what is left goes to the ECO on the routed database.
set ::env(SETUP_SLACK_MARGIN) 20
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 10
puts "route_grt: global-route repair margins setup $::env(SETUP_SLACK_MARGIN) ps, slew $::env(SLEW_MARGIN)%, capacitance $::env(CAP_MARGIN)%"

# The pads stage holds the buffers on the ports with dont_touch, so that the
# repair here cannot remove them. repair_design stops with RSZ-3006 when it
# wants to buffer the net into such a buffer (run 9: port_net_0, the long wire
# from the end of scan chain 0 to the buffer on scan_out[0]). So the port
# buffers are released for repair_design, and held again before repair_timing,
# which may then remove other buffers. Run 9 kept buffer removal off instead,
# and its setup missed by 17 ps on a path through six buffers that run 8's
# repair, with removal on, had taken out.
set ::env(SKIP_BUFFER_REMOVAL) 0
set ::abalone_port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in {clk_core clk_rx scan_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 0
            lappend ::abalone_port_buffers [$inst getName]
        }
    }
}
puts "route_grt: [llength $::abalone_port_buffers] port buffers released from dont_touch for repair_design"
if {[llength $::abalone_port_buffers] == 0} {
    error "route_grt: no port buffer held by dont_touch; the pads stage should have set it"
}

# The flow calls repair_timing_helper once, after repair_design.
if {[info procs ::abalone_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::abalone_repair_timing_helper
}
proc ::repair_timing_helper {args} {
    set block [ord::get_db_block]
    set held 0
    foreach name $::abalone_port_buffers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "route_grt: WARNING port buffer $name is gone after repair_design"
            continue
        }
        $inst setDoNotTouch 1
        incr held
    }
    puts "route_grt: $held port buffers held by dont_touch again for repair_timing, buffer removal on"
    ::abalone_repair_timing_helper {*}$args
}
