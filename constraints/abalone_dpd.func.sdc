# ABALONE-DPD functional mode (ps, fF)

source /opt/signoff/sdc.tcl

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk_core
create_clock -name clk_core -period 889 [get_ports clk_core]

# clk_half and clk_qtr
# Each divided clock is declared on the kit buffer after its divider flop, not on
# the flop's own output, which the tree builder can't take as a root.
set half_buffer [get_cells -hierarchical *u_half_buf]
set qtr_buffer [get_cells -hierarchical *u_qtr_buf]
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
    [get_pins -of_objects $half_buffer -filter "direction == output"]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 \
    [get_pins -of_objects $qtr_buffer -filter "direction == output"]

# clk_rx
# clk_rx is asynchronous to the other clocks, but no path joins them: the receive
# pipe takes rx_in to rx_out and nothing else. We declare no clock group, so a path
# that appeared between them would be timed and fail rather than be hidden.
create_clock -name clk_rx -period 1017.25 [get_ports clk_rx]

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
# Functional mode: every tree root takes its functional clock and the chains hold.
set_case_analysis 0 [get_ports test_mode]
# The test leg of each clock mux carries no clock here. OpenSTA doesn't cut an
# AO22 leg for a constant on its other input, so clk_core, which feeds the scan
# delay line, reached the divided trees through it.
set_disable_timing -from B1 -to Y [get_cells -hierarchical *u_mux]
# The tester holds scan_clk low outside shift.
set_case_analysis 0 [get_ports scan_clk]
# The implementation flow sets FLOW_SCAN_EN_FREE to leave scan_en free, so that the
# shift paths between scan flops get hold repair at the functional clocks.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# transmit samples
set core_outside [at_mean_arrival clk_core]
set tx_ports [get_ports {tx_i[*] tx_q[*] tx_env[*] tx_valid}]
set_input_delay {*}$core_outside -max 400 $tx_ports
set_input_delay {*}$core_outside -min 0 $tx_ports

# observation receiver
set fb_ports [get_ports {fb_i[*] fb_q[*] fb_valid}]
set_input_delay {*}$core_outside -max 445 $fb_ports
set_input_delay {*}$core_outside -min 0 $fb_ports

# DAC interface
set dac_ports [get_ports {dac_i[*] dac_q[*] dac_env[*] dac_valid}]
set_output_delay {*}$core_outside -max 490 $dac_ports
set_output_delay {*}$core_outside -min 0 $dac_ports

# half_phase goes to the same clk_core logic outside as the DAC samples, so it
# takes their budget.
set_output_delay {*}$core_outside -max 490 [get_ports half_phase]
set_output_delay {*}$core_outside -min 0 [get_ports half_phase]

# AXI4-Lite
set half_outside [at_mean_arrival clk_half]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$half_outside -max 890 $axi_inputs
set_input_delay {*}$half_outside -min 0 $axi_inputs
set_output_delay {*}$half_outside -max 890 $axi_outputs
set_output_delay {*}$half_outside -min 0 $axi_outputs

# receive bus
set rx_outside [at_mean_arrival clk_rx]
set_input_delay {*}$rx_outside -max 460 [get_ports {rx_in[*]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {rx_in[*]}]
set_output_delay {*}$rx_outside -max 460 [get_ports {rx_out[*]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {rx_out[*]}]

# resets
# rst_n is asynchronous and reaches only its reset synchronizer. The bound keeps
# its arrival at both synchronizer flops inside one clk_core period.
set_input_delay 0 -clock clk_core [get_ports rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves the release, so there is no hold relation to the port.
set_false_path -hold -from [get_ports rst_n]
# s_axi_aresetn reaches only the AXI4-Lite slave's synchronizer, and is held to
# one clk_half period in the same way.
set_input_delay 0 -clock clk_half [get_ports s_axi_aresetn]
set_max_delay 1600 -ignore_clock_latency -from [get_ports s_axi_aresetn]
# The synchronizer resolves the release, so there is no hold relation to the port.
set_false_path -hold -from [get_ports s_axi_aresetn]

# scan ports
# The chains are stitched by clock domain, chains 0 to 2 on clk_core, 3 and 4 on
# clk_half, 5 and 6 on clk_qtr and 7 on clk_rx. Here each scan port gets half of its
# domain's period, which leaves the chain's end flops an ordinary path.
# The periods are written out, since a generated clock's period property reads 0 here.
set scan_chain_clocks {clk_core clk_core clk_core clk_half clk_half clk_qtr clk_qtr clk_rx}
set scan_periods {clk_core 889 clk_half 1778 clk_qtr 3556 clk_rx 1017.25}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [lindex $scan_chain_clocks $chain]
    set outside [at_mean_arrival $clock]
    set budget [expr {0.5 * [dict get $scan_periods $clock]}]
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
