# Hand-off layout views in OpenROAD: the abstract and the DEF in one session,
# or the routed database alone

set design abalone_dpd
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set failures {}

proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        lappend ::failures $message
        puts "handoff_check: $message"
    }
}

# the routed database
if {$step eq "odb"} {
    read_db $out/$design.odb
    set block [ord::get_db_block]
    expect {[$block getName] eq $design} "the database holds [$block getName]"
    puts "handoff_check: $design.odb: [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
        [llength [$block getBTerms]] ports"
    if {[llength $failures]} {
        error "handoff_check: $design.odb: [llength $failures] faults"
    }
    puts "handoff_check: odb loaded"
    exit
}

# technology and cells
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# abstract
read_lef -library $out/$design.lef
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
    error "handoff_check: $design.lef defines no macro $design"
}
expect {[$master getType] eq "BLOCK"} "the abstract's class is [$master getType]"

# routed layout
read_def $out/$design.def
set block [ord::get_db_block]
expect {[$block getName] eq $design} "the DEF holds [$block getName]"
set instances [llength [$block getInsts]]
set nets [llength [$block getNets]]
expect {$instances > 0 && $nets > 0} "the DEF has $instances instances and $nets nets"
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "handoff_check: $design.def: $instances instances, $nets nets, $routed with wires, [llength [$block getBTerms]] ports"

# outline
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set lef_width [expr {[$master getWidth] / double($dbu)}]
set lef_height [expr {[$master getHeight] / double($dbu)}]
expect {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]} \
    "the abstract is $lef_width x $lef_height um, the die $die_width x $die_height um"
puts "handoff_check: $design.lef: $lef_width x $lef_height um, [llength [$master getMTerms]] pins"

# pins against the DEF's ports
# Each port must have a pin of the same name, use and layers, and a signal
# pin must reach the die's edge.
set port_count 0
foreach bterm [$block getBTerms] {
    incr port_count
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        expect 0 "port $name has no pin in the abstract"
        continue
    }
    expect {[$mterm getSigType] eq [$bterm getSigType]} "pin $name is [$mterm getSigType] in the abstract, [$bterm getSigType] in the DEF"
    set def_layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend def_layers [[$box getTechLayer] getName]
        }
    }
    set lef_layers {}
    set on_edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend lef_layers [[$box getTechLayer] getName]
            if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [$master getWidth] || [$box yMax] == [$master getHeight]} {
                set on_edge 1
            }
        }
    }
    expect {[lsort -unique $def_layers] eq [lsort -unique $lef_layers]} \
        "pin $name is on [lsort -unique $lef_layers] in the abstract, [lsort -unique $def_layers] in the DEF"
    if {[$bterm getSigType] in {POWER GROUND}} {
        expect {[lsort -unique $lef_layers] eq {M8 M9}} "supply pin $name is on [lsort -unique $lef_layers]"
    } else {
        expect $on_edge "pin $name does not reach the die's edge"
    }
}
expect {$port_count == [llength [$master getMTerms]]} \
    "the DEF has $port_count ports and the abstract [llength [$master getMTerms]] pins"

# obstructions
set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
expect {$obstructed eq {M1 M2 M3 M4 M5 M6 M7}} "the abstract obstructs $obstructed"

if {[llength $failures]} {
    error "handoff_check: layout: [llength $failures] faults"
}
puts "handoff_check: lef and def loaded"
