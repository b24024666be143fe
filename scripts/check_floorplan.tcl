# Floorplan and scan targets of the placed block
# openroad -exit scripts/check_floorplan.tcl, with PLACED_ODB, FLOORPLAN_ODB, SETTINGS and LEGAL set

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc open_db {path} {
    if {![file exists $path]} { error "no database $path" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

proc um {db value} {
    expr {double($value) / [[$db getTech] getDbUnitsPerMicron]}
}

# flow settings, as 'export NAME = VALUE' lines
proc read_settings {path} {
    set settings {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
    return $settings
}

proc setting {name} {
    global settings
    if {![dict exists $settings $name]} { error "no $name in $::env(SETTINGS)" }
    dict get $settings $name
}

proc find_macro {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] macros match $pattern" }
    return [lindex $found 0]
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CLKBUF)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# loads of a net, past buffers (repair and hold buffers on the chain)
proc chain_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set loads [concat $loads [chain_loads [[$inst findITerm Y] getNet]]]
        } else {
            lappend loads $term
        }
    }
    foreach bterm [$net getBTerms] { lappend loads $bterm }
    return $loads
}

if {[catch {
    set settings [read_settings $::env(SETTINGS)]
    set placed_db [open_db $::env(PLACED_ODB)]
    set floorplan_db [open_db $::env(FLOORPLAN_ODB)]
    set block [[$placed_db getChip] getBlock]
    set db $placed_db

    # outline
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [um $db [$die dx]]
    set die_height [um $db [$die dy]]
    set core_lx [um $db [$core xMin]]
    set core_ly [um $db [$core yMin]]
    set core_ux [um $db [$core xMax]]
    set aspect [expr {$die_width / $die_height}]
    puts [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
    if {abs($aspect - [setting MVBF_ASPECT]) > 0.02} {
        fail [format "die aspect %.3f, not %s:1 with the long edges north and south" $aspect [setting MVBF_ASPECT]]
    }

    # utilization at the floorplan, cells and macros over the core, taps aside
    set floorplan_block [[$floorplan_db getChip] getBlock]
    set area 0.0
    foreach inst [$floorplan_block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + [um $db [$master getWidth]] * [um $db [$master getHeight]]}]
    }
    set floorplan_core [$floorplan_block getCoreArea]
    set utilization [expr {100.0 * $area / ([um $db [$floorplan_core dx]] * [um $db [$floorplan_core dy]])}]
    puts [format "utilization at the floorplan %.1f%%" $utilization]
    if {abs($utilization - [setting MVBF_UTILIZATION]) > 1.5} {
        fail [format "utilization at the floorplan %.1f%%, not near %s%%" $utilization [setting MVBF_UTILIZATION]]
    }

    # zones, as the flow derives them
    set scale [expr {($core_ux - $core_lx) / 345.0}]
    set halo_x [setting MACRO_ROWS_HALO_X]
    set halo_y [setting MACRO_ROWS_HALO_Y]
    set sram_row [expr {2 * 33.25 + 2 * 16.72 + 2 * 12.0 + 2 * $halo_x}]
    set input_x [expr {$core_lx + 15.0 * $scale}]
    set eigen_x [expr {$input_x + max(130.0 * $scale, $sram_row + 2 * $halo_x)}]
    set output_x [expr {$eigen_x + ($core_ux - $eigen_x) * 150.0 / 200.0}]

    # SRAMs: orientation, flush south, west to east, 12 um between pin edges
    set order {}
    foreach {name orient} {u_ring0 MY u_ring1 R0 u_win0 MY u_win1 R0} {
        set inst [find_macro $block "${name}\[./\]u_macro\$"]
        set box [$inst getBBox]
        dict set boxes $name [list [um $db [$box xMin]] [um $db [$box yMin]] [um $db [$box xMax]] [um $db [$box yMax]]]
        if {[$inst getOrient] ne $orient} { fail "$name is [$inst getOrient], not $orient" }
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            fail "$name is [$inst getPlacementStatus], not fixed"
        }
        if {abs([lindex [dict get $boxes $name] 1] - $core_ly) > 0.001} {
            fail "$name is not flush with the south core edge"
        }
        lassign [dict get $boxes $name] lx ly ux uy
        if {$lx < $input_x - 0.001 || $ux > $eigen_x + 0.001} { fail "$name lies outside the input zone" }
    }
    foreach {west east} {u_ring0 u_ring1 u_ring1 u_win0 u_win0 u_win1} {
        if {[lindex [dict get $boxes $west] 2] > [lindex [dict get $boxes $east] 0]} { fail "$west is not west of $east" }
    }
    foreach {west east} {u_ring0 u_ring1 u_win0 u_win1} {
        set gap [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
        if {abs($gap - 12.0) > 0.06} { fail [format "channel %s to %s is %.3f um, not 12" $west $east $gap] }
    }

    # keep-outs: no row and no cell within the halo of an SRAM
    dict for {name box} $boxes {
        lassign $box lx ly ux uy
        set keep [list [expr {$lx - $halo_x + 0.001}] [expr {$ly - $halo_y + 0.001}] [expr {$ux + $halo_x - 0.001}] [expr {$uy + $halo_y - 0.001}]]
        lassign $keep klx kly kux kuy
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[um $db [$rbox xMin]] < $kux && [um $db [$rbox xMax]] > $klx && [um $db [$rbox yMin]] < $kuy && [um $db [$rbox yMax]] > $kly} {
                fail "row [$row getName] enters the keep-out of $name"
                break
            }
        }
        # Cells only once legalized (LEGAL=1): global placement may still
        # leave some over a blockage.
        foreach inst [$block getInsts] {
            if {!$::env(LEGAL)} break
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set ibox [$inst getBBox]
            set x [um $db [expr {([$ibox xMin] + [$ibox xMax]) / 2}]]
            set y [um $db [expr {([$ibox yMin] + [$ibox yMax]) / 2}]]
            if {$x > $klx && $x < $kux && $y > $kly && $y < $kuy} {
                fail "[$inst getName] lies in the keep-out of $name"
                break
            }
        }
    }

    # pins: edge, zone and layer by interface
    set die_uy [um $db [$die yMax]]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} { fail "$name has [llength $pins] pins"; continue }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set x [um $db [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um $db [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[string match s_axis_* $name]} {
            set want "north M5 $input_x $eigen_x"
        } elseif {[string match m_axis_* $name]} {
            set want "south M5 $output_x $core_ux"
        } else {
            set want "west {M4 M6}"
        }
        lassign $want edge layers from to
        switch $edge {
            north { set on_edge [expr {[um $db [$box yMax]] >= $die_uy - 0.001}] }
            south { set on_edge [expr {[um $db [$box yMin]] <= 0.001}] }
            west  { set on_edge [expr {[um $db [$box xMin]] <= 0.001}] }
        }
        if {!$on_edge} { fail "$name is not on the $edge edge" }
        if {$layer ni $layers} { fail "$name is on $layer, not [join $layers { or }]" }
        if {$edge ne "west" && ($x < $from || $x > $to)} { fail [format "%s at x %.2f lies outside %.2f to %.2f" $name $x $from $to] }
    }

    # routing layers: the settings stop at M7, and nothing of the block is on M8 or M9
    if {[setting MAX_ROUTING_LAYER] ne "M7"} { fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not M7" }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$sbox getTechLayer]
                }
                if {[$layer getName] in {M8 M9 V7 V8}} {
                    fail "[$net getName] has supply wiring on [$layer getName]"
                    break
                }
            }
        }
    }
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { fail "no supply pin $name"; continue }
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
        if {[lsort -unique $layers] ne "M7"} { fail "$name pins are on [lsort -unique $layers], not M7 alone" }
    }

    # scan chains: eight, each in one domain, every scan flop in exactly one
    set chained {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} { fail "no port scan_in\[$chain\]"; continue }
        set domain [expr {$chain < 7 ? "core_clk" : "apb_pclk"}]
        set net [$port getNet]
        set length 0
        set last ""
        while {1} {
            set loads [chain_loads $net]
            set next ""
            foreach load $loads {
                if {[string match *BTerm* $load]} {
                    if {[$load getName] eq "scan_out\[$chain\]"} { set next end }
                } elseif {[[$load getMTerm] getName] eq "SI"} {
                    set next $load
                }
            }
            if {$next eq "end"} break
            if {$next eq ""} { fail "chain $chain stops after $length flops"; break }
            set inst [$next getInst]
            if {[dict exists $chained [$inst getName]]} { fail "chain $chain loops at [$inst getName]"; break }
            dict set chained [$inst getName] $chain
            set clock [clock_port [$inst findITerm CLK]]
            if {$clock ne $domain} { fail "chain $chain holds [$inst getName] on '$clock'"; break }
            set last $inst
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} { fail "chain $chain ends open at [$inst getName]"; break }
        }
        puts "chain $chain: $length flops on $domain"
        if {$length == 0} { fail "chain $chain is empty" }
        if {$last ne "" && [regexp {\.(stage1(\\?\[\d+\\?\])?|stage\\?\[0\\?\])(\$_\w+)?$} [$last getName]]} {
            fail "chain $chain ends on the synchronizer stage [$last getName]"
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
            incr scan_flops
            if {![dict exists $chained [$inst getName]]} {
                fail "[$inst getName] ($cell) is on no chain"
            }
        }
    }
    puts "registers $scan_flops, on chains [dict size $chained]"
} message]} {
    fail "the check could not run: $message"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: passed"
exit 0
