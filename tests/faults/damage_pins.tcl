# DAMAGE TO THE ROUTED TOP
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# l2_ready moved from the east edge to the west, at the same height
set bterm [$block findBTerm l2_ready]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set depth [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [$die xMin] $bottom [expr {[$die xMin] + $depth}] $top
$bpin setPlacementStatus PLACED

# bank 5 in the north row not mirrored, so its pins face away from the spine
set bank [$block findInst {g_bank\[5\].u_bank}]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation [$box xMin] [$box yMin]

write_db $::env(BAD_ODB)
