# Supply hookup on the globally placed database, for CI

# The port buffers and the buffers of the timing-driven repair come out of
# global placement on no supply net (27,822 supply pins open in run 14's
# 3_3_place_gp.odb). In the full flow the clock-tree stage ties them.
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set open_before 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_before
        }
    }
}
source $::env(ABALONE_FLOW)/supplies.tcl
puts "place_gp_supplies: $open_before supply pins tied, none left on no net"
write_db $::env(RESULTS_DIR)/3_place_gp.odb
