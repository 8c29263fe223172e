# setup repair on the global placement, legalized by the detailed placement that follows
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose
report_worst_slack -max
report_tns
