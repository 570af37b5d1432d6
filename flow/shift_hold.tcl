# Hold repair in shift mode, after the functional repair

# This pass runs after the tree and again after the crossing pads, which move
# the mean clk_core arrival that the shift SDC's port budgets follow. With the
# first pass alone rx_out missed hold in shift by 16.5 ps at SS (run 5).
set hold_in  [expr {[info exists ::env(ABALONE_HOLD_IN)]  ? $::env(ABALONE_HOLD_IN)  : "4_1_cts.odb"}]
set hold_out [expr {[info exists ::env(ABALONE_HOLD_OUT)] ? $::env(ABALONE_HOLD_OUT) : "4_2_shift_hold.odb"}]

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$hold_in
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
# With the flow's FLOW_SCAN_EN_FREE the SDC leaves the scan flops' SE pins free,
# which times the functional D paths at scan_clk as well, a superset of shift.
source $::env(ABALONE_SHIFT_SDC)

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min -digits 1

# port buffers
# Every switching port meets a buffer first. Timing repair can remove a port
# buffer, as scan_in[2]'s was in run 5, so the last pass before routing puts
# one back on each bare port and keeps every port buffer from later repair.
# The clock ports end on their test muxes and keep no buffer, which would only
# add insertion.
if {[info exists ::env(ABALONE_PORT_BUFFERS)]} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set added 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in {clk_core clk_rx scan_clk}} continue
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
        set direction [$bterm getIoType]
        if {$direction ni {INPUT OUTPUT}} {
            error "shift_hold: port $name is $direction, which the port buffers don't handle"
        }
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        # An input port's loads, or an output port's driver, must all be buffers.
        set bare 0
        foreach iterm [$net getITerms] {
            if {$direction eq "INPUT" || [$iterm isOutputSignal]} {
                if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set bare 1
                }
            }
        }
        # A port tied to a constant doesn't switch and keeps its tie cell.
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} continue
        if {!$bare} {
            # The buffer that is there stays: repair at global route may
            # otherwise remove it.
            foreach iterm [$net getITerms] {
                [$iterm getInst] setDoNotTouch 1
            }
            continue
        }
        set buffer [odb::dbInst_create $block $master port_buffer_$added]
        set inner [odb::dbNet_create $block port_net_$added]
        if {$buffer eq "NULL" || $inner eq "NULL"} {
            error "shift_hold: port_buffer_$added or port_net_$added exists already"
        }
        $inner setSigType SIGNAL
        # The port keeps its net, and so its name, in both directions.
        if {$direction eq "INPUT"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set box [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        puts "shift_hold: port buffer port_buffer_$added on $name"
        incr added
    }
    puts "shift_hold: $added bare ports took a buffer"
    source $::env(ABALONE_FLOW)/supplies.tcl
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Cells added here join the supply nets.
source $::env(ABALONE_FLOW)/supplies.tcl

write_db $::env(RESULTS_DIR)/$hold_out
