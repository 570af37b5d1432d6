# Worst and total negative slack for each clock on a placed database

# ODB and SDC name the database and its constraints, SCENE the corner and CHECK
# max (setup) or min (hold). A session takes one corner and check, since
# OpenROAD crashed after about a dozen such queries in one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB)] [file tail $::env(SDC)]
estimate_parasitics -placement

set clocks {clk_core clk_half clk_qtr clk_rx}
puts [format "%-9s %-5s %-6s %10s %12s %9s" clock corner check wns_ps tns_ps failing]
foreach scene [get_scenes $::env(SCENE)] {
    set corner_name $scene
    foreach check $::env(CHECK) {
        set label [expr {$check eq "max" ? "setup" : "hold"}]
        foreach clock $clocks {
            set paths [find_timing_paths -path_group $clock -path_delay $check -scenes $scene \
                -group_path_count 5000 -slack_max 0 -endpoint_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                set paths [find_timing_paths -path_group $clock -path_delay $check -scenes $scene \
                    -group_path_count 1]
            }
            if {[llength $paths] == 0} {
                error "no $label path for $clock in scene $corner_name"
            }
            set worst [get_property [lindex $paths 0] slack]
            set total 0.0
            set failing 0
            foreach path $paths {
                set slack [get_property $path slack]
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            puts [format "%-9s %-5s %-6s %10.1f %12.1f %9d" $clock $corner_name $label $worst $total $failing]
        }
    }
}
