# expect: utilization
# every tenth logic cell removed, so the core is emptier than planned
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[incr count] % 10 == 0} {
    odb::dbInst_destroy $inst
  }
}
