# expect: ir/VDD
# the level fed through its southernmost VDD pin shape alone
set bterm [[ord::get_db_block] findBTerm VDD]
set kept ""
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    if {$kept eq "" || [$box yMin] < [lindex $kept 2]} {
      set kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin {*}$kept
$bpin setPlacementStatus FIRM
