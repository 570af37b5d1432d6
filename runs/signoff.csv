name,figure,value
abalone_dpd,bench_corr_cycles_per_sample,377
abalone_dpd,bench_latency_cycles,18
abalone_dpd,bench_mac_lanes,1
abalone_dpd,cell_area_um2,18156.7
abalone_dpd,core_area_um2,38310.2
abalone_dpd,corr_cycles_per_sample_at_two_lanes,188.5
abalone_dpd,die_area_um2,39243.6
abalone_dpd,excepted_endpoints,16
abalone_dpd,exceptions,16
abalone_dpd,hold_slack_ns,0.005762
abalone_dpd,max_delays_ns,2.4
abalone_dpd,period_ns,0.889
abalone_dpd,power_mw,99.0598
abalone_dpd,setup_slack_ns,0.027703
abalone_dpd,synth_cells,133866
abalone_dpd,timed_endpoints,48607
abalone_dpd,wire_length_um,766241
