# SRAMs flush with the south core edge, in face-to-face pairs west to east

source $::env(MVBF_ROOT)/flow/zones.tcl

proc find_sram {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 902 "macros.tcl: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

set ring0 [find_sram fakeram7_64x256 {u_ring0[./]u_macro$}]
set ring1 [find_sram fakeram7_64x256 {u_ring1[./]u_macro$}]
set window0 [find_sram fakeram_256x64 {u_win0[./]u_macro$}]
set window1 [find_sram fakeram_256x64 {u_win1[./]u_macro$}]

# The pins are on the west edge in R0, so MY turns them east. Each pair
# faces its pins across a channel, and any width left over in the input
# zone goes between the pairs.
set x [expr {$input_x + $halo_x}]
set y $core_ly
place_macro -macro_name [$ring0 getName] -location [list $x $y] -orientation MY
set x [expr {$x + $ring_width + $channel}]
place_macro -macro_name [$ring1 getName] -location [list $x $y] -orientation R0

set x [expr {$eigen_x - $halo_x - 2 * $window_width - $channel}]
place_macro -macro_name [$window0 getName] -location [list $x $y] -orientation MY
set x [expr {$x + $window_width + $channel}]
place_macro -macro_name [$window1 getName] -location [list $x $y] -orientation R0

# Keep-outs: a hard placement blockage over each halo, so that global
# placement leaves it free too and the channels keep room for pin access.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [list $ring0 $ring1 $window0 $window1] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dx [ord::microns_to_dbu $halo_x]
    set dy [ord::microns_to_dbu $halo_y]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $dx, [$core xMin])}] \
        [expr {max([$box yMin] - $dy, [$core yMin])}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
    set box [$inst getBBox]
    utl::report [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
