# Bad layout: 2,500 um2 of buffers more than the outline was sized for
# expect: utilization:
set db [odb::dbDatabase_create]
odb::read_db $db $::env(GOOD_ODB)
set block [[$db getChip] getBlock]
set master [$db findMaster BUFx24_ASAP7_75t_L]
if {$master eq "NULL"} { error "no BUFx24_ASAP7_75t_L" }
set units [[$db getTech] getDbUnitsPerMicron]
set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
for {set i 0} {$i * $area < 2500.0} {incr i} {
    odb::dbInst_create $block $master grown_$i
}
odb::write_db $db $::env(BAD_ODB)
