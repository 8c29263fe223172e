# expect: skew/registers
# two leaf buffers of the tree replaced by delay cells
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [incr count] <= 2} {
    $inst swapMaster $master
  }
}
