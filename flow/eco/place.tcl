# legal places for the new cells, in the free sites nearest their starting places
# A free site holds only filler or decap, which gives way and is laid again after routing.
# No other cell moves.
read_db $::env(ECO_IN)
set block [ord::get_db_block]

proc eco_is_fill {inst} {
  string match FILLER_* [$inst getName]
}

# the cells that the difference added
set added {}
foreach file $::env(ECO_CELLS) {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
      utl::error FLW 970 "ECO place: the new cell [lindex $line 0] is missing"
    }
    lappend added $inst
  }
  close $channel
}

# rows by their lower edge, and what each row holds
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list $row [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [[[lindex [dict get $rows [lindex $row_ys 0]] 0] getSite] getHeight]
set first_y [lindex $row_ys 0]
set held {}
foreach inst [$block getInsts] {
  if {$inst in $added || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set low [expr {max(0, ([$box yMin] - $first_y) / $row_height)}]
  set high [expr {([$box yMax] - 1 - $first_y) / $row_height}]
  for {set index $low} {$index <= $high} {incr index} {
    dict lappend held [expr {$first_y + $index * $row_height}] [list [$box xMin] [$box xMax] $inst]
  }
}

# cells that are not fill, and macros and blockages across rows, bar a site
proc eco_blocked {held y x0 x1} {
  set fill {}
  if {![dict exists $held $y]} {
    return [list 0 {}]
  }
  foreach item [dict get $held $y] {
    lassign $item xmin xmax inst
    if {$xmax <= $x0 || $xmin >= $x1} continue
    if {![eco_is_fill $inst]} {
      return [list 1 {}]
    }
    lappend fill $inst
  }
  return [list 0 $fill]
}

set units [$block getDbUnitsPerMicron]
set moved 0
set removed_fill 0
foreach inst $added {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set best ""
  set best_cost 0
  set by_distance [lsort -integer -index 0 [lmap row_y $row_ys {list [expr {abs($row_y - $y)}] $row_y}]]
  foreach pair $by_distance {
    set row_y [lindex $pair 1]
    if {$best ne "" && abs($row_y - $y) >= $best_cost} break
    lassign [dict get $rows $row_y] row xmin xmax orient site
    if {$height > $row_height} continue
    # site positions outward from the starting x
    set start [expr {$xmin + max(0, min(($xmax - $width - $xmin) / $site, round(double($x - $xmin) / $site))) * $site}]
    set span [expr {($xmax - $xmin) / $site}]
    for {set step 0} {$step <= $span} {incr step} {
      set found 0
      foreach candidate [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
        if {$candidate < $xmin || $candidate + $width > $xmax} continue
        set cost [expr {abs($candidate - $x) + abs($row_y - $y)}]
        if {$best ne "" && $cost >= $best_cost} continue
        lassign [eco_blocked $held $row_y $candidate [expr {$candidate + $width}]] blocked fill
        if {!$blocked} {
          set best [list $row_y $candidate $orient $fill]
          set best_cost $cost
          set found 1
        }
      }
      if {$found || ($best ne "" && $step * $site >= $best_cost)} break
    }
  }
  if {$best eq ""} {
    utl::error FLW 971 "ECO place: no free sites for [$inst getName]"
  }
  lassign $best row_y legal_x orient fill
  foreach filler $fill {
    dict set held $row_y [lsearch -all -inline -not -index 2 [dict get $held $row_y] $filler]
    odb::dbInst_destroy $filler
    incr removed_fill
  }
  $inst setOrient $orient
  $inst setLocation $legal_x $row_y
  $inst setPlacementStatus PLACED
  dict lappend held $row_y [list $legal_x [expr {$legal_x + $width}] $inst]
  utl::info FLW 972 [format "ECO place: %s at (%.3f, %.3f), %.2f um from its start" [$inst getName] \
    [expr {double($legal_x) / $units}] [expr {double($row_y) / $units}] [expr {double($best_cost) / $units}]]
  incr moved
}
utl::info FLW 973 "ECO place: $moved cells placed, $removed_fill fill cells gave way"
write_db $::env(ECO_OUT)
