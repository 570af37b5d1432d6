# Pins by edge

source $::env(ABALONE_FLOW)/plan.tcl
set plan [plan_geometry]

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# The constraints stay in the database, so the place stage's pin placer holds
# to them too.
proc constrain_pins {plan group patterns {ordered 1}} {
    lassign [dict get $plan pins $group] edge from to
    set names [port_names $patterns]
    if {![llength $names]} {
        error "pin_place: no port matches $patterns"
    }
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names $names
    if {$ordered} {
        set_io_pin_constraint -group -order -pin_names $names
    }
}

# north
constrain_pins $plan tx {tx_i* tx_q* tx_env* tx_valid}
constrain_pins $plan clock {clk_core half_phase}
constrain_pins $plan axi {s_axi_*}

# south
constrain_pins $plan dac {dac_*}
constrain_pins $plan feedback {fb_*}
constrain_pins $plan test {rst_n scan_clk test_mode scan_en scan_in* scan_out*}

# west and east, inside the receive band
# A group of 130 pins can't keep its order in 12 um on one layer, so the receive
# pins spread over M4 and M6 in the order the placer finds.
constrain_pins $plan rx_in {clk_rx rx_in*} 0
constrain_pins $plan rx_out {rx_out*} 0

place_pins -hor_layers $::env(PIN_LAYERS_ACROSS) -ver_layers $::env(PIN_LAYERS_UPRIGHT) {*}$::env(PIN_SPACING)
