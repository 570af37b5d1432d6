# Supply hookup for the stages that add cells after the power grid

# global_connect skips don't-touch cells (ODB-0383), such as the tree roots and
# pads that the clock-tree stage measured, so they are released for the hookup
# and held again.
set supply_held {}
foreach supply_inst [[ord::get_db_block] getInsts] {
    if {[$supply_inst isDoNotTouch]} {
        lappend supply_held $supply_inst
        $supply_inst setDoNotTouch 0
    }
}
# The grid's rules are given again, since a bare global_connect in a session
# read from a database tied none of the 144 cells that the clock-tree stages
# added (run 6).
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach supply_inst $supply_held {
    $supply_inst setDoNotTouch 1
}

# every supply pin on a net
set supply_open {}
foreach supply_inst [[ord::get_db_block] getInsts] {
    foreach supply_iterm [$supply_inst getITerms] {
        if {[[$supply_iterm getMTerm] getSigType] in {POWER GROUND} && [$supply_iterm getNet] eq "NULL"} {
            lappend supply_open [$supply_inst getName]/[[$supply_iterm getMTerm] getName]
        }
    }
}
if {[llength $supply_open]} {
    error "supplies: [llength $supply_open] supply pins on no net: [lrange $supply_open 0 9]"
}
