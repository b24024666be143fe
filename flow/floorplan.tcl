# Utilization of the frozen core

set block [ord::get_db_block]

# Flops count as the scan flops that replace them right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
        set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavor]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
utl::report [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2 at %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
utl::report "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
