# expect: channel:2-3
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "rrm_shard" && [regexp {3\D*$} [$inst getName]] } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 10000}] $y
  }
}
