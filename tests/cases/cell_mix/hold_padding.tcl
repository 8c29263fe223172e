# expect: hold_buffers
# three thousand large buffers added under hold repair's names
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
for {set i 0} {$i < 3000} {incr i} {
  odb::dbInst_create $block $master hold_case_$i
}
