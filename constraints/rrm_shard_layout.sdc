# The functional constraints are read with every mode select left free, so that the repairs
# also meet hold on the shift paths and setup and hold on the BIST paths.
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins {u_bist.state[0]*/QN}]
unset_case_analysis [get_pins {u_bist.state[1]*/QN}]

# Setup from scan_en and test_mode is not checked here. They change only in shift mode, whose 5 ns
# period signs off their setup, and at the functional period their paths into the clock gates
# are not real.
set_false_path -setup -from [get_ports {scan_en test_mode}]
