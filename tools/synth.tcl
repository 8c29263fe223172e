# gatesyn script: reads the settings that tools/flow.mk exports
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# libraries, slow corner, macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
set_wire_rc -signal -layers {M2 M3 M4 M5}

# only flops with a scan twin; the swap to SDFH comes after the floorplan
set_dont_use $env(SYNTH_DONT_USE)

# registers stay as written, so that the sign-off rtl check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a count by unit keeps the modules, while logic is still optimised across them
set units [expr {[info exists env(SYNTH_UNITS)] && $env(SYNTH_UNITS)}]
if {$units} {
  set_keep_hierarchy -all -across
}

set boxes {}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top -include $env(SYNTH_INCLUDE) {*}$boxes {*}$env(SYNTH_FILES)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

if {$units} {
  synthesize -effort $env(SYNTH_EFFORT)
  report_cell_usage > $out/cells_by_unit.rpt
  report_design_area > $out/area.rpt
  exit
}

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat $env(SYNTH_NETLIST)
write_register_record $out/registers.txt

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
