# SLVT swaps on the database as routed, which is never extracted here

source $::env(ABALONE_FLOW)/eco_extract.tcl
read_db $::env(RESULTS_DIR)/$::env(ABALONE_ECO_IN)
set block [ord::get_db_block]

# swap list, an instance and its old master on each line
set handle [open $::env(RESULTS_DIR)/$::env(ABALONE_ECO_SWAPS)]
set lines [split [read $handle] "\n"]
close $handle
set swapped 0
set skewed 0
foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2 && [llength $line] != 3} {
        error "eco_vt_apply: unreadable line in the swap list: $line"
    }
    lassign $line name original target
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_vt_apply: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $original} {
        error "eco_vt_apply: $name is [[$inst getMaster] getName], the list says $original"
    }
    if {[llength $line] == 2} {
        set twin [slvt_twin $original]
        if {$twin eq "NULL"} {
            error "eco_vt_apply: $original has no SLVT twin"
        }
        incr swapped
    } else {
        # a clock buffer made slower, to the master that the list names
        set twin [[ord::get_db] findMaster $target]
        if {$twin eq "NULL" || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $original -> stem] ||
            ![string match ${stem}* $target]} {
            error "eco_vt_apply: $name: $target is no threshold twin of $original"
        }
        incr skewed
    }
    $inst swapMaster $twin
}
puts "eco_vt_apply: $swapped cells swapped to SLVT, $skewed clock buffers made slower"

# Cells that earlier stages added without their supplies are tied here too,
# which changes no wire.
source $::env(ABALONE_FLOW)/supplies.tcl

write_db $::env(RESULTS_DIR)/$::env(ABALONE_ECO_OUT)
