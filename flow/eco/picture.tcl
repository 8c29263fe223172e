# the ECO's new cells in green on the routed top, wires hidden
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The scan enable's repeaters run along the south edge, so the picture frames the other new cells.
set box {}
set channel [open $::env(PICTURE_CELLS)]
foreach line [split [read $channel] \n] {
  set name [lindex $line 0]
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: $name is not in the layout"
  }
  gui::highlight_inst $name 0
  if {[string match *scan_enable* $name]} continue
  set bbox [$inst getBBox]
  set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$box eq ""} {
    set box $corners
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
      [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
  }
}
close $channel

set margin [expr {10 * $units}]
set area [lmap value $box sign {-1 -1 1 1} {expr {double($value + $sign * $margin) / $units}}]
save_image -area $area -resolution 0.08 \
  -display_option {Nets/Power 0} -display_option {Nets/Ground 0} \
  -display_option {Nets/Signal 0} -display_option {Nets/Clock 0} \
  $::env(PICTURE_IMAGE)
exit
