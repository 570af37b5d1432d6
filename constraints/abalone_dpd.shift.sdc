# ABALONE-DPD scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# scan_clk
# The four test muxes put scan_clk on every tree root, so one clock shifts all
# eight chains.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros' views are typical only, so they carry twice the derate. A hold
# check takes the early check derate, so 1.10 on both sides makes every macro
# setup and hold requirement 10% larger.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
set_timing_derate -early -cell_check 1.10 $macro_cells
set_timing_derate -late -cell_check 1.10 $macro_cells

# test controls
# Shift mode: every tree root takes scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input. We hold the flops' SE pins
# rather than scan_en, because OpenSTA passes no rising edge through a clock
# gate whose SE is held at 1, which would leave the gated registers unclocked.
set scan_selects [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] \
    -filter "name == SE"]
# The implementation flow sets FLOW_SCAN_EN_FREE to leave the selects free, so
# that hold repair at scan_clk covers the functional D paths as well.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_case_analysis 1 $scan_selects
}
# The functional leg of each clock mux carries no clock here; OpenSTA doesn't
# cut an AO22 leg for a constant on its other input.
set_disable_timing -from A1 -to Y [get_cells -hierarchical *u_mux]
# The tester holds the functional clocks low while it shifts.
set_case_analysis 0 [get_ports {clk_core clk_rx}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan ports
# The tester drives scan_in and strobes scan_out on scan_clk. We give each side
# 40% of the 10 ns period, which leaves the first and last flop of a chain the
# rest for the wires across the die.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
# scan_en still reaches the clock gates' SE pins, and the tester switches it
# between shifts as it does scan_in. The flow leaves it unconstrained, as in
# functional mode.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_input_delay {*}$scan_outside -max 4000 [get_ports scan_en]
    set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]
}

# functional ports
# While the chains shift, the functional inputs reach only scan flops that ignore
# them, and the outputs follow the chains. They get the scan ports' budget so that
# nothing is left unconstrained.
set functional_inputs [get_ports {tx_i[*] tx_q[*] tx_env[*] tx_valid fb_i[*] fb_q[*] fb_valid
    s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arvalid s_axi_rready rx_in[*]}]
set functional_outputs [get_ports {half_phase dac_i[*] dac_q[*] dac_env[*] dac_valid
    s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
    s_axi_rresp[*] s_axi_rvalid rx_out[*]}]
set_input_delay {*}$scan_outside -max 4000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 4000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# resets
# rst_n is asynchronous and reaches only its reset synchronizer, which shift
# clocks from scan_clk. The bound keeps its arrival at both synchronizer flops
# as close together as in functional mode.
set_input_delay 0 -clock scan_clk [get_ports rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves the release, so there is no hold relation to the port.
set_false_path -hold -from [get_ports rst_n]
# s_axi_aresetn reaches only the AXI4-Lite slave's synchronizer and is bounded
# as in functional mode.
set_input_delay 0 -clock scan_clk [get_ports s_axi_aresetn]
set_max_delay 1600 -ignore_clock_latency -from [get_ports s_axi_aresetn]
# The synchronizer resolves the release, so there is no hold relation to the port.
set_false_path -hold -from [get_ports s_axi_aresetn]
