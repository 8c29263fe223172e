# Even banks are mirrored (MY) so that their pins face east, and odd banks stay R0 with pins west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]

set master [[$block findInst [lindex $banks 0]] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set pairs_per_row [expr {([llength $banks] / 2 + 1) / 2}]
set column [expr {[$core dx] / $pairs_per_row}]
set strip [expr {$column - 2 * $macro_width}]

# each row hangs below the one above it, with a gap that leaves the pins at the macros' ends room
set gap [expr {round($::env(MACRO_ROW_GAP) * $dbu)}]
set ceiling [$core yMax]
set row 0
set bank 0
foreach name $banks {
  set pair [expr {$bank / 2}]
  if {$pair / $pairs_per_row != $row} {
    set row [expr {$pair / $pairs_per_row}]
    set ceiling [expr {$floor - $gap}]
  }
  set x [expr {[$core xMin] + ($pair % $pairs_per_row) * $column}]
  set y [expr {$ceiling - $macro_height}]
  if {$bank % 2} {
    set x [expr {$x + $macro_width + $strip}]
    set orientation R0
  } else {
    set orientation MY
  }

  # place_macro puts the pins on tracks, which can move a macro up past its ceiling
  set inst [$block findInst $name]
  while 1 {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -orientation $orientation
    set over [expr {[[$inst getBBox] yMax] - $ceiling}]
    if {$over <= 0} break
    set y [expr {$y - $over}]
  }
  set bottom [[$inst getBBox] yMin]
  if {![info exists floor] || $pair % $pairs_per_row == 0 && $bank % 2 == 0 || $bottom < $floor} {
    set floor $bottom
  }
  incr bank
}

# macro keep-out rings
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach name $banks {
  set inst [$block findInst $name]
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}
