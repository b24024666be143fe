# Bad grid: the VDD straps on M7 are gone
# expect: VDD has no M7 straps
set db [odb::dbDatabase_create]
odb::read_db $db $::env(GOOD_ODB)
set net [[[$db getChip] getBlock] findNet VDD]
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} { odb::dbSBox_destroy $box }
    }
}
odb::write_db $db $::env(BAD_ODB)
