# The functional constraints are read with every mode select left free, so that the repairs
# also meet hold on the shift paths and setup and hold on the BIST paths.
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins {u_scan_cfg.u_sync_test_mode.q*/QN}]
unset_case_analysis [get_pins {u_bist.active*/QN}]

# Setup from scan_en and test mode is not checked here. They change only in shift mode, whose 5 ns
# period signs off their setup, and at the functional period their paths into the clock gates
# are not real.
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -from [get_cells {u_scan_cfg.u_sync_test_mode.q*}]

# No setup check on the chain crossings into and out of the shards or on the scan output
# registers. They carry data only in test mode, where the 5 ns shift period signs off their
# setup, and functional mode holds them constant. Their hold is kept.
set_false_path -setup -to [get_cells {u_scan_cfg.g_shard*}]
set_false_path -setup -to [get_cells {u_scan_cfg.scan_out*}]
set_false_path -setup -from [get_pins {u_shard*/scan_out*}]
set_false_path -setup -to [get_pins {u_shard*/scan_in*}]
