# expect: notch:instances
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setLocation [expr {[$die xMax] - 50000}] [expr {[$die yMax] - 50000}]
    break
  }
}
