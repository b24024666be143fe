# Bad layout: repair that took SLVT for two cells in five
# expect: SLVT share:
set db [odb::dbDatabase_create]
odb::read_db $db $::env(GOOD_ODB)
set block [[$db getChip] getBlock]
set count 0
foreach inst [$block getInsts] {
    incr count
    if {$count % 5 > 1} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} continue
    set master [$db findMaster $faster]
    if {$master ne "NULL"} { $inst swapMaster $master }
}
odb::write_db $db $::env(BAD_ODB)
