# expect: layers:pins
set block [ord::get_db_block]
set bterm [$block findBTerm ing_valid]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M8] [$box xMin] [$box yMin] [expr {[$box xMin] + 400}] [expr {[$box yMin] + 80}]
$bpin setPlacementStatus FIRM
