# A second setup repair runs on the legal placement, because upsized cells move in legalization,
# which costs the top 20 to 30 ps.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement

source $::env(PLACE_REPORT_TCL)
