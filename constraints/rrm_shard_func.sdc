source /opt/signoff/sdc.tcl

# core clock
set period 625
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# scan_en low outside shift mode
set_case_analysis 0 [get_ports scan_en]
# test mode clear
set_case_analysis 0 [get_ports test_mode]
# The BIST sequencer rests in its idle state (state 1) outside BIST, and the banks take the
# accesses of the queue. Its flops store the state and drive QN.
set_case_analysis 0 [get_pins {u_bist.state[0]*/QN}]
set_case_analysis 1 [get_pins {u_bist.state[1]*/QN}]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the bank macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# partition ports
set outside [at_mean_arrival clk]
set partition [expr {0.6 * $period}]

# reset, epoch and sweep interval
set control [get_ports {rst_n epoch* sweep_interval*}]
set_input_delay {*}$outside -max $partition $control
set_input_delay {*}$outside -min 0 $control

# inserts and lookups
set requests [get_ports {ins_valid ins_bank* ins_row* ins_fp* ins_class* lkp_valid lkp_bank* lkp_row* lkp_fp* lkp_class* lkp_window* lkp_tag*}]
set_input_delay {*}$outside -max $partition $requests
set_input_delay {*}$outside -min 0 $requests

# credits, results and replacements
set returns [get_ports {ins_credit* lkp_credit* res_valid res_tag* res_hit evict}]
set_output_delay {*}$outside -max $partition $returns
set_output_delay {*}$outside -min 0 $returns

# BIST
set_input_delay {*}$outside -max $partition [get_ports bist_run]
set_input_delay {*}$outside -min 0 [get_ports bist_run]
set_output_delay {*}$outside -max $partition [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail*}]

# scan ports, 40% of the period
set scan [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
# The top gets a quarter period of scan_out, because it leaves lockup latches that open at the
# falling edge.
set_output_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
