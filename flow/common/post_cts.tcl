# clock structure of the level
if {[info exists ::env(CLOCK_TRUNK_TCL)] && $::env(CLOCK_TRUNK_TCL) ne ""} {
  source $::env(CLOCK_TRUNK_TCL)
}

# The constraints are read again before repair, because port budgets follow the built tree.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing -setup -hold -repair_tns $::env(TNS_END_PERCENT) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement

# timing after the tree
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_worst_slack -max
report_tns
report_worst_slack -min
