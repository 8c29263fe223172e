# clock structure of the level
if {[info exists ::env(CLOCK_TRUNK_TCL)] && $::env(CLOCK_TRUNK_TCL) ne ""} {
  source $::env(CLOCK_TRUNK_TCL)
}

# The constraints are read again before repair, because port budgets follow the built tree.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement
if {[info exists ::env(HOLD_BUFFER_CELLS)] && $::env(HOLD_BUFFER_CELLS) ne ""} {
  # Hold is repaired after setup, with the weak hold buffers that the level names. They give
  # about twice the delay of the smallest BUF for the area, and stay out of every other repair,
  # where their weak drive costs setup.
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
  set hold_buffers [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_dont_use $hold_buffers
} else {
  repair_timing -setup -hold -repair_tns $::env(TNS_END_PERCENT) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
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
