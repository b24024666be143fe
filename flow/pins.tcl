# Block pins: channel input north, samples south, control and test west

source $::env(MVBF_ROOT)/flow/zones.tcl

# Spread pins evenly between two points of one edge, on the layer's tracks.
# Layers alternate pin by pin where two are given.
proc spread_pins {names layers edge from to} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set grid [lindex [$block findTrackGrid [$tech findLayer $layer]] 0]
        set along [expr {$from + ($index + 0.5) * $step}]
        if {$edge in {north south}} {
            set origin [ord::dbu_to_microns [lindex [$grid getGridX] 0]]
            set pitch [ord::dbu_to_microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
            set x [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
            set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] : 0.0}]
            set size {0.024 0.2}
        } else {
            set origin [ord::dbu_to_microns [lindex [$grid getGridY] 0]]
            set pitch [ord::dbu_to_microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
            set x 0.0
            set y [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
            set size [expr {$layer eq "M6" ? {0.2 0.032} : {0.2 0.024}}]
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# channel input over the input zone
set channel_pins [concat [port_names s_axis_tdata*] s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast]
spread_pins $channel_pins M5 north $input_x $eigen_x

# samples over the output zone
set sample_pins [concat [port_names m_axis_tdata*] m_axis_tvalid m_axis_tready m_axis_tuser m_axis_tlast]
spread_pins $sample_pins M5 south $output_x $core_ux

# Control and test on the west edge: scan at the south end, clocks and
# resets in the middle, APB to the north.
set west_pins [concat [port_names scan_in*] [port_names scan_out*] scan_en scan_mode \
    core_rst_n core_clk apb_pclk apb_presetn \
    apb_psel apb_penable apb_pwrite [port_names apb_paddr*] [port_names apb_pwdata*] \
    apb_pready apb_pslverr [port_names apb_prdata*]]
spread_pins $west_pins {M4 M6} west $core_ly $core_uy

# every port placed exactly once
set placed [concat $channel_pins $sample_pins $west_pins]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        utl::error FLW 901 "pins.tcl: port [$bterm getName] has no place"
    }
}
