# Bad floorplan: one channel input pin moved to the west edge
# expect: s_axis_tdata[0] is not on the north edge
set db [odb::dbDatabase_create]
odb::read_db $db $::env(GOOD_ODB)
set block [[$db getChip] getBlock]
set bpin [lindex [[$block findBTerm {s_axis_tdata[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set y [expr {[[$block getDieArea] yMax] / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 $y 200 [expr {$y + 24}]
odb::write_db $db $::env(BAD_ODB)
