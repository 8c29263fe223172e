# timing of an ECO stage, with the worst paths and those through the new cells
source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
extract_parasitics -for_timing {*}$eco_extract

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# paths through each new cell
if {[info exists ::env(ECO_CELLS)]} {
  set names {}
  foreach file $::env(ECO_CELLS) {
    set channel [open $file]
    lappend names {*}[lmap line [split [string trim [read $channel]] \n] {lindex $line 0}]
    close $channel
  }
  set through [get_cells $names]
  puts "paths through the [llength $names] new cells"
  report_checks -path_delay max -through [get_pins -of_objects $through -filter "direction == output"] \
    -group_path_count 3 -endpoint_path_count 1 -digits 1 -fields {slew cap}
  report_checks -path_delay min -through [get_pins -of_objects $through -filter "direction == output"] \
    -group_path_count 3 -endpoint_path_count 1 -digits 1
}
