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
# repair here cannot remove them. repair_design then stops with RSZ-3006 when
# it wants to buffer the net into such a buffer (run 9: port_net_0, the long
# wire from the end of scan chain 0 to the buffer on scan_out[0]). The port
# buffers are released here, and the repair is told not to remove buffers.
set ::env(SKIP_BUFFER_REMOVAL) 1
set released 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in {clk_core clk_rx scan_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 0
            incr released
        }
    }
}
puts "route_grt: $released port buffers released from dont_touch; buffer removal off"
