source /opt/signoff/sdc.tcl

# core clock
set period 625
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# asynchronous test clock
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 20 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# functional mode
# scan_en low outside shift mode
set_case_analysis 0 [get_ports scan_en]
# test mode clear, through QN
set_case_analysis 1 [get_pins {u_scan_cfg.u_sync_test_mode.q*/QN}]
# BIST select clear, through QN
set_case_analysis 1 [get_pins {u_bist.active*/QN}]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the policy macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# ingress keys
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 251 [get_ports {ing_valid ing_key* ing_handle*}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid ing_key* ing_handle*}]
set_output_delay {*}$outside -max 251 [get_ports ing_ready]
set_output_delay {*}$outside -min 0 [get_ports ing_ready]

# egress keys, from the farther parser
set_input_delay {*}$outside -max 312 [get_ports {egr_valid egr_key*}]
set_input_delay {*}$outside -min 0 [get_ports {egr_valid egr_key*}]
set_output_delay {*}$outside -max 312 [get_ports egr_ready]
set_output_delay {*}$outside -min 0 [get_ports egr_ready]

# verdicts to the traffic manager
set_input_delay {*}$outside -max 279 [get_ports vrd_ready]
set_input_delay {*}$outside -min 0 [get_ports vrd_ready]
set_output_delay {*}$outside -max 279 [get_ports {vrd_valid vrd_data*}]
set_output_delay {*}$outside -min 0 [get_ports {vrd_valid vrd_data*}]

# core reset, 40% of the period
# rst_n keeps a bound of one period and no hold check, because it is asynchronous and enters a
# two-flop synchronizer. Its delay counts from the source edge of the clock, because the bound
# ignores clock latency and the tree's would be charged twice.
set_input_delay -clock clk -max [expr {0.4 * $period}] [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports, 40% of the period
set scan [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# test access port
set tap_outside [at_mean_arrival tck]
set tap [expr {0.4 * $tck_period}]
set_input_delay {*}$tap_outside -max $tap [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$tap_outside -max $tap [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]
# trst_n keeps a bound of half a test-clock period and no removal check, because it is
# asynchronous to tck and resets the TAP alone.
set_max_delay -ignore_clock_latency [expr {0.5 * $tck_period}] -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# crossings between tck and clk
# Each crossing keeps a bound of one core period, which holds the bits of a word within one
# sampling cycle. Test mode, serial chains, BIST run and the TAP's tck phase enter the core
# through two-flop synchronizers, and BIST done returns through one. The fail bits are held
# from the rise of done until the core has counted four tck edges after its fall, so every
# capture that the synchronized done lets through sees them stable.
set_max_delay -ignore_clock_latency $period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
