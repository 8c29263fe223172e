# The clock and reset sit in the middle of the south edge, under the centre of the clock tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set interfaces {
  inserts {ins_valid ins_bank* ins_row* ins_fp* ins_class*}
  lookups {lkp_valid lkp_bank* lkp_row* lkp_fp* lkp_class* lkp_window* lkp_tag*}
  clock {clk rst_n}
  returns {res_valid res_tag* res_hit ins_credit* lkp_credit* evict}
  control {epoch* sweep_interval* bist_run bist_done bist_fail*}
  scan {scan_en test_mode scan_in* scan_out*}
}

set names {}
set total 0
foreach {interface patterns} $interfaces {
  set list {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {![llength $matched]} {
      utl::error FLW 920 "pins: no port matches $pattern"
    }
    lappend list {*}$matched
  }
  dict set names $interface $list
  incr total [llength $list]
}
if {$total != [llength [get_ports *]]} {
  utl::error FLW 921 "pins: $total of [llength [get_ports *]] ports are grouped"
}

# Once the top is built around the shard, each interface keeps the start that the pin placer gave
# it, and its pins follow in order at the track pitch, so that a changed netlist moves no pin.
if {[info exists ::env(SHARD_PIN_STARTS)] && $::env(SHARD_PIN_STARTS) ne ""} {
  set starts $::env(SHARD_PIN_STARTS)
  set pitch $::env(SHARD_PIN_PITCH)
  set y [expr {double([$die yMin]) / $dbu + 0.042}]
  dict for {interface list} $names {
    if {![dict exists $starts $interface]} {
      utl::error FLW 923 "pins: no frozen start for $interface"
    }
    set x [dict get $starts $interface]
    foreach name $list {
      place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.084}
      set x [expr {$x + $pitch}]
    }
  }
  return
}

# edge shares by pin count
set corner 2.0
set usable [expr {double([$die dx]) / $dbu - 2 * $corner}]
set x [expr {double([$die xMin]) / $dbu + $corner}]
dict for {interface list} $names {
  set length [expr {$usable * [llength $list] / $total}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $x [expr {$x + $length}]] -pin_names $list
  set_io_pin_constraint -group -order -pin_names $list
  set x [expr {$x + $length}]
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
