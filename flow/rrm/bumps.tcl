set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {[$die xMin] + [$die dx] / 2}]
set notch_y [expr {[$die yMin] + [$die dy] / 2}]
set m9 [$tech findLayer M9]

# one bump array at 50 um pitch over the L only, VDD and VSS alternating in both directions
set bump_pitch [expr {50 * $dbu}]
set pad_half [expr {8 * $dbu}]
set parities {VDD 0 VSS 1}

# supply pins under each pad, on the M9 straps of its net, where sign-off feeds the grid
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
dict for {net_name parity} $parities {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }

  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [$shape getTechLayer] eq $m9 } {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set points {}
  set bumps 0
  for {set row 0} {[$die yMin] + ($row + 0.5) * $bump_pitch < [$die yMax]} {incr row} {
    for {set column 0} {[$die xMin] + ($column + 0.5) * $bump_pitch < [$die xMax]} {incr column} {
      if { ($row + $column) % 2 != $parity } {
        continue
      }
      set x [expr {[$die xMin] + round(($column + 0.5) * $bump_pitch)}]
      set y [expr {[$die yMin] + round(($row + 0.5) * $bump_pitch)}]
      set x1 [expr {$x - $pad_half}]
      set y1 [expr {$y - $pad_half}]
      set x2 [expr {$x + $pad_half}]
      set y2 [expr {$y + $pad_half}]
      if { $x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax] \
        || ($x2 > $notch_x && $y2 > $notch_y) } {
        continue
      }
      set pieces 0
      foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        if { $sx2 <= $x1 || $sx1 >= $x2 || $sy2 <= $y1 || $sy1 >= $y2 } {
          continue
        }
        set px1 [expr {max($sx1, $x1)}]
        set py1 [expr {max($sy1, $y1)}]
        set px2 [expr {min($sx2, $x2)}]
        set py2 [expr {min($sy2, $y2)}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 $px1 $py1 $px2 $py2
        $bpin setPlacementStatus FIRM

        # three feed points along the piece of strap under the pad, kept on its metal
        set centre [expr {double($px1 + $px2) / 2 / $dbu}]
        set low [expr {double($py1) / $dbu + 0.1}]
        set high [expr {double($py2) / $dbu - 0.1}]
        foreach step {-6 0 6} {
          set along [expr {min($high, max($low, double($y) / $dbu + $step))}]
          lappend points [format {["M9", %.3f, %.3f]} $centre $along]
        }
        incr pieces
      }
      if { $pieces == 0 } {
        utl::error FLW 936 "no $net_name strap on M9 under the bump at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
      }
      incr bumps
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  utl::info FLW 937 "$net_name: $bumps bumps, [llength $points] source points"
}
close $sources
