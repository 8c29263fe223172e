set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m4 [[[ord::get_db] getTech] findLayer M4]
set clearance [expr {round(0.040 * $dbu)}]
set bin_size $dbu

# signal pins of the banks, widened by the clearance and filed by height
set keepouts [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [$shape getTechLayer]
      }
    }
    if {[lsearch -exact $layers $m4] < 0} continue
    set pin [$iterm getBBox]
    set keepout [list [expr {[$pin xMin] - $clearance}] [expr {[$pin yMin] - $clearance}] \
      [expr {[$pin xMax] + $clearance}] [expr {[$pin yMax] + $clearance}]]
    for {set bin [expr {[lindex $keepout 1] / $bin_size}]} {$bin <= [lindex $keepout 3] / $bin_size} {incr bin} {
      dict lappend keepouts $bin $keepout
    }
  }
}

# supply vias whose M4 reaches into a keep-out
# A bank's M4 straps begin 24 nm from its signal pins, so where an M5 strap crosses the pin edge,
# its via lands 36 nm from the wire on the pin, under the 40 nm of the kit's deck (M4.S.2) that
# the router does not hold against the grid. The other M5 straps over the bank still feed it.
set removed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      foreach shape [$sbox getViaBoxes] {
        if {[$shape getTechLayer] ne $m4} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        set hit 0
        for {set bin [expr {$y0 / $bin_size}]} {$bin <= $y1 / $bin_size && !$hit} {incr bin} {
          if {![dict exists $keepouts $bin]} continue
          foreach keepout [dict get $keepouts $bin] {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
              set hit 1
              break
            }
          }
        }
        if {$hit} {
          lappend removed $sbox
          break
        }
      }
    }
  }
}
foreach sbox $removed {
  odb::dbSBox_destroy $sbox
}
utl::info FLW 922 "grid: [llength $removed] M4 vias removed beside bank pins"
