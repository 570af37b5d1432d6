# Crossing pads on clk_core leaf nets

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source $::env(ABALONE_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set aim 40.0
set pad_cell BUFx2_ASAP7_75t_L

source $::env(ABALONE_FLOW)/crossing_common.tcl

# clk_core registers that launch into a divided register or macro are padded to
# within the aim of their latest partner, since the late divided clock erodes
# their hold. Registers that capture from a divided clock get no pad, since most
# of them, the active table above all, also launch into the real-time path,
# whose setup a pad would cut.
set core [arrivals clk_core]
set wanted {}
set divided_macros {clk_half {u_cap_*/u_macro u_bank*/u_macro} clk_qtr {u_coef/u_macro}}
foreach divided {clk_half clk_qtr} {
    set macro_clocks [get_pins -of_objects [get_cells [dict get $divided_macros $divided]] -filter "name =~ *clk"]
    set partners [dict merge [arrivals $divided] [arrivals $divided $macro_clocks]]
    set targets [concat [all_registers -clock $divided -data_pins] \
        [get_pins -of_objects [get_cells [dict get $divided_macros $divided]] -filter "direction == input"]]
    set pins [crossing_launch_pins clk_core $targets $partners]
    puts [format "crossing_pads: %d clk_core registers cross to %s, whose mean arrival is %.1f ps" \
        [dict size $pins] $divided [mean [dict values $partners]]]
    dict for {iterm partner} $pins {
        if {![dict exists $core $iterm]} continue
        set need [expr {$partner - [dict get $core $iterm] - $aim}]
        if {$need > 0 && (![dict exists $wanted $iterm] || $need < [dict get $wanted $iterm])} {
            dict set wanted $iterm $need
        }
    }
}

# pads by leaf net
pad_leaves $wanted $pad_cell 22.0

# legalize and repair what the pads moved
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

set core [arrivals clk_core]
foreach divided {clk_half clk_qtr} {
    set divided_mean [mean [dict values [arrivals $divided]]]
    set gaps [lmap iterm [dict keys $wanted] {expr {$divided_mean - [dict get $core $iterm]}}]
    if {[llength $gaps]} {
        puts [format "crossing_pads: after the pads, %s mean less clk_core arrival is %.1f to %.1f ps" \
            $divided [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
    }
}

foreach inst [$block getInsts] {
    if {[string match *crossing_pad* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Cells added here join the supply nets.
source $::env(ABALONE_FLOW)/supplies.tcl

write_db $::env(RESULTS_DIR)/4_3_crossing_pads.odb
