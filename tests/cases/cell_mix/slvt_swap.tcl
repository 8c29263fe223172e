# expect: slvt
# every other RVT cell swapped for its SLVT twin
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin] || [string match TAPCELL* $name]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [incr count] % 2} {
    $inst swapMaster $master
  }
}
