set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# cell, macro and scan areas
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend banks $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}
if {[llength $banks] == 0 || [llength $banks] % 2} {
  utl::error FLW 910 "floorplan: [llength $banks] bank macros, an even number is needed"
}

# macro rows and interface strip
set macro_master [[lindex $banks 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set pairs_per_row [expr {([llength $banks] / 2 + 1) / 2}]
set south_strip $::env(SOUTH_STRIP)
set core_height [expr {2 * $macro_height + $::env(MACRO_ROW_GAP) + $south_strip}]

# Placement repair and taps come on top of the netlist, and the target holds for the placed shard.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set used [expr {$cell_area * (1 + $::env(PLACE_GROWTH)) + $scan_growth + $macro_area}]
set core_width [expr {$used / ($::env(SHARD_UTILIZATION) / 100.0) / $core_height}]
for {set i 0} {$i < 3} {incr i} {
  set rows [expr {$core_height / $row_height}]
  set taps [expr {$rows * ($core_width / 25.0 + 2 * $pairs_per_row + 2)}]
  set core_width [expr {($used + $taps * $tap_area) / ($::env(SHARD_UTILIZATION) / 100.0) / $core_height}]
}

set strip [expr {$core_width / $pairs_per_row - 2 * $macro_width}]
if {$strip < 20} {
  utl::error FLW 911 "floorplan: logic strip of [format %.1f $strip] um between facing banks"
}

# snap to sites and rows
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
# The outline is frozen once the top is built around it. The netlist may then fill it up to a
# point above the target, and no further.
if {[info exists ::env(SHARD_CORE_WIDTH)] && $::env(SHARD_CORE_WIDTH) ne ""} {
  set frozen [expr {round($::env(SHARD_CORE_WIDTH) / $site_width) * $site_width}]
  if {$core_width > $frozen * $::env(SHARD_UTILIZATION) / ($::env(SHARD_UTILIZATION) - 1.0)} {
    utl::error FLW 919 [format "floorplan: the cells need a core %.2f um wide, over the frozen %.2f um" $core_width $frozen]
  }
  set core_width $frozen
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin [expr {4 * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

utl::info FLW 912 [format "floorplan: cells %.0f um2, scan %.0f um2, macros %.0f um2, core %.2f x %.2f um, strips %.1f um" \
  $cell_area $scan_growth $macro_area $core_width $core_height $strip]
