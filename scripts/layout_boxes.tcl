# Placed instances listed for the layout picture

# ODB names the database and OUT the list, with one line per placed instance
# (unit, x0, y0, x1, y1 in um).
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        continue
    }
    set master [$inst getMaster]
    set class [$master getType]
    if {$class eq "CORE_WELLTAP" || [string match "*FILL*" [$master getName]] || [string match "*DECAP*" [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set unit [lindex [split $name "./"] 0]
    if {[$master isBlock]} {
        set unit macro
    }
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" $unit \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
