# ECO on the routed layout: setup and hold repaired on extracted wires, routed and extracted again
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max
report_tns
report_worst_slack -min
