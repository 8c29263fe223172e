# expect: policy:orientation
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_2048x39" && [regexp {egress} [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
