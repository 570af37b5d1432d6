# Before global routing: layers, the clock trunk rule and margins for the repair
#
# Routing layers
# In run 14's global route, M2 and M3 carried 76% of the wire while M5 to M7
# stayed under 10% used, and two thirds of the detailed router's first-pass
# violations were on M2, most of them end-of-line keep-outs. Heavier
# adjustments on M2 and M3 move the longer segments up to M4 and M5, which have
# about half the resistance. The placer worked with the floorplan's flat 0.25
# and never sees these values. On run 15's placement, 0.7 and 0.6 left overflow
# that 60 extra iterations did not remove, so M2 and M3 take one step less.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15

# Clock layers and the trunk rule
# The global router holds only the clock nets without a register clock pin (the
# trunks) to the clock range, and leaf nets follow the signal range. Trunks get
# double spacing on M4 to M7 in place of the tree's own rule (double spacing on
# its root and delay nets), so that each net has one rule on every layer it may
# use. The width stays single: M4 to M7 allow only the widths of their width
# tables (0.024, then 0.12 um and up), and at double width run 18's detailed
# router left 1,096 Rect Only violations on trunk nets in its fifth pass. A
# leaf net loses any rule, since M2 and M3 have no track to spare.
set_routing_layers -clock M4-M7
set block [ord::get_db_block]
create_ndr -name clock_trunk -width {M1:Pad *1} -spacing {M1:M3 *1 M4:M7 *2 M8:Pad *1}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
set tree_rules 0
set leaf_rules 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[get_property [get_pins [$iterm getName]] is_register_clock]} {
            set leaf 1
            break
        }
    }
    set old_rule [$net getNonDefaultRule]
    if {$leaf} {
        if {$old_rule ne "NULL"} {
            $net setNonDefaultRule NULL
            incr leaf_rules
        }
        continue
    }
    if {$old_rule ne "NULL"} {
        incr tree_rules
    }
    $net setNonDefaultRule $trunk_rule
    incr trunks
}
puts "route_grt: clock_trunk rule on $trunks trunk nets, $tree_rules of them in place of the tree's rule; rule taken off $leaf_rules leaf nets"
if {$trunks == 0} {
    error "route_grt: no clock trunk net found"
}

# Repair margins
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
