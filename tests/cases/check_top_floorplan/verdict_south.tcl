# expect: pins:notch
set block [ord::get_db_block]
set bterm [$block findBTerm vrd_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] 250000 0 250024 500
$bpin setPlacementStatus FIRM
