# expect: port_hold/func/slow
# the egress key buffers at a tenth of their early delay, as if the hold buffers were missing
set buffers {}
foreach cell [get_fanout -from [get_ports egr_key*] -only_cells] {
  set name [get_full_name $cell]
  if {$name ne "" && ![llength [get_pins -quiet $name/CLK]]} {
    lappend buffers $cell
  }
}
set_timing_derate -early 0.1 -cell_delay $buffers
