set failures 0

proc result {name pass detail} {
  upvar #0 failures failures
  if {$pass} {
    puts [format "PASS %-24s %s" $name $detail]
  } else {
    puts [format "FAIL %-24s %s" $name $detail]
    incr failures
  }
}

if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  read_db $::env(CHECK_ODB)
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}

# bad case, broken on purpose
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Taps, fill and decap count toward utilization alone, because they carry no function and would
# only dilute the shares of the placed logic.
set cells 0
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set flavors {}
set hold_count 0
set hold_area 0.0
set hold_other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    if {![string match FILLER* $name] && ![string match DECAP* $name]} {
      set physical_area [expr {$physical_area + $area}]
    }
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor
  dict incr flavors $flavor

  # hold buffers, by repair name
  if {[string match $::env(CHECK_HOLD_PATTERN) [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    if {![string match BUF* $name] && ![string match HB* $name]} {
      lappend hold_other $name
    }
  }
}
if {!$cells} {
  result cells 0 "no standard cells in the layout"
  exit 1
}

# threshold voltages, by count
set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
set mix {}
foreach flavor [lsort [dict keys $flavors]] {
  lappend mix [format "%s %d (%.1f%%)" [dict get {R RVT L LVT SL SLVT} $flavor] [dict get $flavors $flavor] \
    [expr {100.0 * [dict get $flavors $flavor] / $cells}]]
}
set share [expr {100.0 * $slvt / $cells}]
result slvt [expr {$share <= $::env(CHECK_SLVT_PCT)}] \
  [format "%.2f%% of %d standard cells, limit %s%% (%s)" $share $cells $::env(CHECK_SLVT_PCT) [join $mix {, }]]

# hold buffers, by area
set share [expr {100.0 * $hold_area / $cell_area}]
result hold_buffers [expr {$share < $::env(CHECK_HOLD_PCT)}] \
  [format "%d cells of %.1f um2, %.2f%% of %.1f um2 of standard cells, limit under %s%%" \
    $hold_count $hold_area $share $cell_area $::env(CHECK_HOLD_PCT)]
if {[llength $hold_other]} {
  puts "note: [llength $hold_other] cells named as hold buffers are neither buffers nor delay cells: [lrange [lsort -unique $hold_other] 0 4]"
}

# core utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]
set detail [format "%.2f%%: cells %.1f, taps %.1f, macros %.1f of a %.1f um2 core" \
  $utilization $cell_area $physical_area $macro_area $core_area]
if {$::env(CHECK_UTILIZATION_PCT) ne ""} {
  result utilization [expr {abs($utilization - $::env(CHECK_UTILIZATION_PCT)) <= 1.0}] \
    "$detail, target $::env(CHECK_UTILIZATION_PCT)% within 1"
} else {
  puts "utilization $detail, no target at this level"
}

if {$failures} {
  puts "cell mix check: $failures failed"
  exit 1
}
puts "cell mix check: all passed"
