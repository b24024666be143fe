# Bad grid: the VSS straps on M7 end below the first M8 VSS strap
# expect: no M8 strap of VSS crosses
set db [odb::dbDatabase_create]
odb::read_db $db $::env(GOOD_ODB)
set block [[$db getChip] getBlock]
set units [$block getDefUnits]
set net [$block findNet VSS]
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        set layer [$box getTechLayer]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [expr {8 * $units}]]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer {*}$corners STRIPE
    }
}
odb::write_db $db $::env(BAD_ODB)
