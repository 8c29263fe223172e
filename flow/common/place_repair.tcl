# Each test port under case analysis gets a buffer at the port, and the repair below builds its
# tree, because the stock repair gives these ports no port buffer or tree.
set block [ord::get_db_block]
foreach port_name {scan_en test_mode} {
  if { [$block findBTerm $port_name] ne "NULL" } {
    insert_buffer -net $port_name -buffer_cell BUFx4f_ASAP7_75t_R \
      -buffer_name ${port_name}_port -net_name ${port_name}_tree
  }
}
if {[info exists ::env(SCAN_ENABLE_BRANCH_TCL)]} {
  source $::env(SCAN_ENABLE_BRANCH_TCL)
}
estimate_parasitics -placement
repair_design -case_ports

# setup repair before legalization
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose
report_worst_slack -max
report_tns
