foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SDF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SDF_TOP)

# The layout constraints leave every mode select free, so no arc is dropped by case analysis.
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# parasitics of top and partition copies
read_spef $::env(SDF_TOP_SPEF)
set copies 0
foreach {block spef} $::env(SDF_BLOCK_SPEF) {
  foreach inst [get_cells -filter "ref_name == $block" *] {
    read_spef -path [get_full_name $inst] $spef
    incr copies
  }
}
if {$copies == 0} {
  puts "Error: no partition instance found for [join $::env(SDF_BLOCK_SPEF) { }]"
  exit 1
}
puts "parasitics on the top and $copies partition copies"

report_parasitic_annotation
write_sdf -divider / -digits 4 -no_timestamp $::env(SDF_FILE)
puts "wrote $::env(SDF_FILE)"
