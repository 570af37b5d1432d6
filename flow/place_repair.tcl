# Setup repair after detailed placement, at both corners, then legalize again

log_cmd estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement
report_tns
report_wns
