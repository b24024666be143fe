# Bad floorplan: u_win1 turned to face east, away from its partner
# expect: u_win1 is MY, not R0
set db [odb::dbDatabase_create]
odb::read_db $db $::env(GOOD_ODB)
foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[regexp {u_win1[./]u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
    }
}
odb::write_db $db $::env(BAD_ODB)
