# Die and core of the block, sized from the synthesized netlist

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# Cell and macro area. Flops count as the scan flops that replace them
# right after the floorplan.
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

# The die is 5:1 with its long edges north and south. The core is the die
# less an even margin, and holds cells and macros at the starting utilization.
set utilization [expr {$::env(MVBF_UTILIZATION) / 100.0}]
set aspect $::env(MVBF_ASPECT)
set margin $::env(MVBF_CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# core height h solves (aspect (h + 2 m) - 2 m) h = core area
set a $aspect
set b [expr {2.0 * $margin * ($aspect - 1)}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_area)) / (2.0 * $a)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$aspect * $die_height}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2 at %.0f%%" \
    $cell_area $macro_area [expr {$core_width * $core_height}] [expr {100 * $utilization}]]
utl::report "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
