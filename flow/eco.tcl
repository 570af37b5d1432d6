# ECO on the routed database: slew, setup and hold repaired against extracted
# parasitics, then only the touched nets routed again.
#
# Not in use (ECO_STEPS = vt): this session extracts and then writes the
# database that goes on, which drops the router's patches (eco_vt.tcl says
# more). It needs the split of the vt step, decide on an extraction and
# edit an unextracted database, before it is used.
#
# In and out: ABALONE_ECO_IN and ABALONE_ECO_OUT under the results folder,
# by default the router's 5_3_fillcell.odb and 5_4_eco.odb.
#
# The parasitics come from eco_extract.tcl. The SDC is the functional one;
# shift-mode hold was repaired before routing.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_in  [expr {[info exists ::env(ABALONE_ECO_IN)]  ? $::env(ABALONE_ECO_IN)  : "5_3_fillcell.odb"}]
set eco_out [expr {[info exists ::env(ABALONE_ECO_OUT)] ? $::env(ABALONE_ECO_OUT) : "5_4_eco.odb"}]
read_db $::env(RESULTS_DIR)/$eco_in
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source $::env(ABALONE_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set spef_base $::env(RESULTS_DIR)/5_4_eco

source $::env(ABALONE_FLOW)/eco_extract.tcl

eco_extract $spef_base.before.spef
eco_summary "before routing ECO"

# What each net and instance is now, to find what the repair touches.
proc snapshot {} {
    set block [ord::get_db_block]
    set insts {}
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $insts $nets]
}

remove_fillers
lassign [snapshot] insts_before nets_before

global_route -start_incremental

# Macro clock pins: a buffer of its own beside each macro
source $::env(ABALONE_FLOW)/macro_clocks.tcl
buffer_macro_clocks eco

# Nets that the repair creates or changes have no extracted wires: the
# resizer estimates them from placement, and keeps the extraction elsewhere.
est::set_parasitics_src placement
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} continue
    if {[lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net is routed again when its pins changed, or when a cell on it moved or
# changed its master.
lassign [snapshot] insts_after nets_after
set moved {}
dict for {name state} $insts_after {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
        dict set moved $name 1
    }
}
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set name [$net getName]
    set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    if {!$redo} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set redo 1
                break
            }
        }
    }
    if {$redo} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: [dict size $moved] cells new, resized or moved; $touched nets to route again"

# The nets in the router's last violations are routed again too.
set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violation_nets [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $handle]]]
close $handle
foreach token $violation_nets {
    set name [string range $token 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: the router's violation names net $name, which the database doesn't hold"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [$net getName] routed again, for a violation the router left"
}

global_route -end_incremental
if {[info exists ::env(ABALONE_ECO_DRY)]} {
    puts "eco: ABALONE_ECO_DRY is set, so the script stops before detailed routing"
    exit 0
}
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set repairs 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log] && $repairs < 3} {
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    incr repairs
}
if {![design_is_routed]} {
    error "eco: nets are left unrouted after the ECO's detailed route"
}
# The ECO may leave no more violations than the router did.
proc violation_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set handle [open $report]
    set count [regexp -all {violation type:} [read $handle]]
    close $handle
    return $count
}
set before_count [violation_count $::env(REPORTS_DIR)/5_route_drc.rpt]
set after_count [violation_count $drc_report]
puts "eco: the router left $before_count violations, the ECO's route leaves $after_count"
if {$after_count > $before_count} {
    error "eco: the ECO's route leaves $after_count violations, more than the router's $before_count"
}

filler_placement $::env(FILL_CELLS)
check_placement
source $::env(ABALONE_FLOW)/supplies.tcl

eco_extract $spef_base.after.spef
eco_summary "after routing ECO"

write_db $::env(RESULTS_DIR)/$eco_out
