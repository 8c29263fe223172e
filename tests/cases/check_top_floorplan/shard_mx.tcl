# expect: shards:orientation
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "rrm_shard" && [regexp {1\D*$} [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}
