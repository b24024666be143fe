# Zones of the core, west to east, scaled to the core width

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]

# SRAM row: two face-to-face pairs with 12 um channels between pin edges
set channel 12.0
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set ring_width 33.25
set window_width 16.72
set sram_row [expr {2 * $ring_width + 2 * $window_width + 2 * $channel + 2 * $halo_x}]

# planned widths 15, 130, 150 and 50 um for a 345 um core
set scale [expr {($core_ux - $core_lx) / 345.0}]
set control_width [expr {15.0 * $scale}]
set input_width [expr {max(130.0 * $scale, $sram_row + 2 * $halo_x)}]
set rest [expr {$core_ux - $core_lx - $control_width - $input_width}]
set eigen_width [expr {$rest * 150.0 / 200.0}]

set control_x $core_lx
set input_x [expr {$control_x + $control_width}]
set eigen_x [expr {$input_x + $input_width}]
set output_x [expr {$eigen_x + $eigen_width}]
