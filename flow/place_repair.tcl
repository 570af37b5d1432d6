# Setup repair after detailed placement, at both corners, then legalize again

# The repair is bounded so that the stage ends in minutes. The worst paths get
# most of it, and the tree and global route repair again with real clocks and
# wires.
log_cmd estimate_parasitics -placement
log_cmd repair_timing -setup -setup_margin 10 \
    -repair_tns 10 -max_iterations 400 \
    -skip_last_gasp -verbose
detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement
report_tns
report_wns
