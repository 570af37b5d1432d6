# Global-route settings

# routing layers
# Heavier adjustments on M2 and M3 move the longer segments up to M4 and M5,
# which have about half the resistance. With the floorplan's flat 0.25, M2 and
# M3 carried 76% of the wire while M5 to M7 stayed under 10% used, and two
# thirds of the detailed router's first-pass violations were on M2, most of
# them end-of-line keep-outs (run 14). The placer works with the 0.25 and
# never sees these values. 0.7 and 0.6 left an overflow that extra iterations
# did not remove (run 15), so M2 and M3 take one step less.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15

# clock layers and the trunk rule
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

# repair margins
# The repair aims above the gap between global route and sign-off, and what is
# left goes to the ECO on the routed database. Setup repaired to -12.4 ps at SS
# read -29.9 ps in sign-off, 17.5 ps worse, and slew read up to 22% over the
# 320 ps limit after routing on nets that this repair had passed (run 5).
set ::env(SETUP_SLACK_MARGIN) 20
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 10
puts "route_grt: global-route repair margins setup $::env(SETUP_SLACK_MARGIN) ps, slew $::env(SLEW_MARGIN)%, capacitance $::env(CAP_MARGIN)%"

# port buffers and buffer removal
# The port buffers are released for repair_design and held again before
# repair_timing, which may then remove other buffers. The pads stage holds them
# with dont_touch, and repair_design stops with RSZ-3006 when it wants to
# buffer a net into one, such as port_net_0 from the end of scan chain 0 to
# scan_out[0]'s buffer (run 9). Buffer removal stays on, since setup missed by
# 17 ps without it on a path through six buffers that removal takes out (runs 8
# and 9).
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
