# Metal-free ECO: the cells on failing setup paths take their SLVT twin
#
# An ASAP7 cell's LVT, RVT and SLVT versions share footprint and pins, so the
# swap leaves every wire as routed and needs only a new GDS. The session loads
# the slow corner alone, since with both loaded a generated clock's latency
# mixes them. eco_vt_guard.tcl then takes back the swaps on paths that miss
# hold at the fast corner, in each mode.
#
# In and out: ABALONE_ECO_IN under the results folder, and the list of swaps
# and the extraction named after ABALONE_ECO_OUT. This session writes no
# database: OpenRCX reorders every routed wire into paths when it extracts,
# and the router's patch rectangles (the M2 end caps at stacked V1 and V2,
# among others) do not survive that. Run 8's database, written after the
# extraction, lost them all, and sign-off's DRC found 29,968 V1 end caps short
# and 2,454 M2 and M3 corner spacings in 84 windows. eco_vt_apply.tcl makes
# the swaps on the database as routed.

set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABALONE_ECO_IN)
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
source $::env(ABALONE_SDC)

source $::env(ABALONE_FLOW)/eco_extract.tcl
# The swaps leave the wires as they are, so the guard reads this extraction too.
eco_extract $::env(RESULTS_DIR)/[file rootname $::env(ABALONE_ECO_OUT)].spef
eco_summary "before SLVT swaps"

set block [ord::get_db_block]
set db [ord::get_db]
# The swaps aim this far above zero (ps), for the difference between this
# extraction and sign-off's.
set margin 10.0

# Each swap is listed with the cell's old master, for the hold guard.
set swap_list [open $::env(RESULTS_DIR)/[file rootname $::env(ABALONE_ECO_OUT)].swaps w]
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $margin \
        -group_path_count 20000 -endpoint_path_count 1]
    if {![llength $ends]} break
    set round_swaps 0
    foreach end $ends {
        # The path's pins run from the endpoint back to the launching
        # register's clock pin, and on into the tree, which stays as built.
        # Registers, clock gates and macros keep their cells: a faster
        # clock-to-output would cut the hold of every path they launch.
        foreach pin [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} break
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
            set original [[$inst getMaster] getName]
            set twin [slvt_twin $original]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                puts $swap_list "[$inst getName] $original"
                incr round_swaps
            }
        }
    }
    incr swapped $round_swaps
    puts "eco_vt: round $round, [llength $ends] endpoints under $margin ps, $round_swaps cells to SLVT"
    if {!$round_swaps} break
}

close $swap_list

# The share counts logic cells: fill, decaps, taps and macros stay out, as in
# the design statistics.
set slvt 0
set all_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
        [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr all_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "eco_vt: %d cells swapped to SLVT; SLVT now %d of %d cells, %.1f%%" \
    $swapped $slvt $all_cells [expr {100.0 * $slvt / $all_cells}]]
eco_summary "after SLVT swaps"
