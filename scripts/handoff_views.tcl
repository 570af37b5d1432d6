# Hand-off abstract and parasitics from the final database

set design abalone_dpd
set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)
set project [file dirname [file dirname [file normalize [info script]]]]

read_db $odb
set block [ord::get_db_block]

# abstract
# write_abstract_lef turns every layer in use into one obstruction over the
# die. We keep those of M1 to M7 only, because the M8 and M9 straps are the
# supply pins that the top connects to, and the implant layers are no
# routing concern of the top.
set full $out/$design.lef.full
write_abstract_lef -bloat_occupied_layers $full
set kept {M1 M2 M3 M4 M5 M6 M7}
set input [open $full]
set output [open $out/$design.lef.tmp w]
set in_obstruction 0
set keep 1
foreach line [split [string trimright [read $input] "\n"] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in $kept}]
    }
    if {$keep} {
        puts $output $line
    }
}
close $input
close $output
file delete $full
file rename -force $out/$design.lef.tmp $out/$design.lef
puts "handoff_views: $design.lef written, obstructions on $kept"

# parasitics
# OpenSTA's SPEF reader takes NAME:N as a pin of instance NAME, so a net that
# has an instance's name loses its inner nodes. A SPEF of such a database is
# no good to the top, so we stop rather than rename nets that the netlist
# names.
set shared {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend shared [$net getName]
    }
}
if {[llength $shared]} {
    error "handoff_views: [llength $shared] nets share an instance's name, such as [lindex $shared 0]"
}

# The kit has one set of extraction rules, so every corner gets the same
# parasitics. eco_extract reads the SPEF back into each of the flow's corners;
# this session times nothing, so it is given none.
source $project/flow/eco_extract.tcl
set ::env(CORNERS) ""
set spef $out/${design}_SS.spef
eco_extract $spef.tmp
file rename -force $spef.tmp $spef
foreach corner {TT FF} {
    file copy -force $spef $out/${design}_$corner.spef
}
puts "handoff_views: ${design}_SS.spef written and copied for TT and FF"
