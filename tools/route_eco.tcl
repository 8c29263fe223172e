# ECO on the routed layout: setup and hold repaired on extracted wires, routed and extracted again
set extract [list -ext_model_file $::env(RCX_RULES)]
if {[info exists ::env(HOLD_BUFFER_CELLS)] && $::env(HOLD_BUFFER_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
}
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args $extract

# A round that costs any path its setup is undone whole, input paths included. At the top the
# egress key inputs have too little setup to spare for the full hold margin, so where hold ends
# short of it a second round aims at a third of the margin.
extract_parasitics {*}$extract
if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin [expr {$::env(ECO_HOLD_MARGIN) / 3.0}] \
    -extract_args $extract
  extract_parasitics {*}$extract
}

report_worst_slack -max
report_tns
report_worst_slack -min
