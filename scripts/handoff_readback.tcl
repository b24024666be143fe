# Read-back of the hand-off views, as chip integration reads them
# openroad -no_init -exit scripts/handoff_readback.tcl, with HANDOFF_DIR, FINAL_ODB, LIBS,
# PLATFORM_DIR, SIGNOFF_DIR, POWER_SOURCES, PYTHON_EXE and WORK set

# frozen outline, pin plan and layers
set outline {414.45 82.89}
set pin_plan {
    s_axis_* north {M5}
    m_axis_* south {M5}
    *        west  {M4 M6}
}
set supply_layer M7
set block_layers {M1 M2 M3 M4 M5 M6 M7}
set chip_layers {V7 M8 V8 M9 V9}
# the specification's port load, in fF
set port_load 10.0

set failures 0
proc fail {view message} {
    incr ::failures
    puts "FAIL $view: $message"
}

proc fact {view message} {
    puts "$view: $message"
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc um {value} {
    format %.3f $value
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc bus_name {name} {
    regsub {\[\d+\]$} $name {} bus
    return $bus
}

# first pattern of the pin plan that a port matches
proc planned {name} {
    foreach {pattern edge layers} $::pin_plan {
        if {[string match $pattern $name]} { return [list $edge $layers] }
    }
}

proc group_label {bus bits} {
    if {[llength $bits] == 1 && [lindex $bits 0] eq $bus} { return $bus }
    set indices [lmap bit $bits { regsub {^.*\[(\d+)\]$} $bit {\1} }]
    return "$bus\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
}

proc open_database {path} {
    if {![file readable $path]} { error "cannot read $path" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    if {[$db getChip] eq "NULL"} { error "$path holds no design" }
    return $db
}

# The abstract in a database of its own, on the kit's technology
proc read_abstract {view path} {
    set db [odb::dbDatabase_create]
    odb::read_lef $db $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    if {![file readable $path]} { error "cannot read $path" }
    set library [odb::read_lef $db $path]
    if {$library eq "NULL" || $library eq ""} { error "$path did not read as a LEF library" }
    set masters [$library getMasters]
    if {[llength $masters] != 1 || [[lindex $masters 0] getName] ne "mvbf"} {
        error "$path holds [lmap master $masters { $master getName }], not the one macro mvbf"
    }
    return [list $db [lindex $masters 0]]
}

# A netlist is read on the kit's LEF, and for timing on the SS libraries
# too. The netlist with supplies is read as LVS reads it, on LEF alone,
# because the SRAM models have no supply pins and linking on them drops the
# SRAMs' supply connections.
proc read_netlist {view path {timing 1}} {
    set platform $::env(PLATFORM_DIR)
    foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
        $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram_256x64.lef] {
        read_lef $lef
    }
    if {$timing} {
        foreach lib $::env(LIBS) { read_liberty $lib }
    }
    if {![file readable $path]} { error "cannot read $path" }
    read_verilog $path
    link_design mvbf
    return [ord::get_db_block]
}

# sign-off run's timing of one mode and corner, from its table
proc read_signoff_timing {path} {
    set timing [dict create period {} uncertainty {} latency {} delay {} excepted {} output {} input {} late 1.0]
    set ends {}
    set paths {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            clock {
                dict set timing period [lindex $fields 1] [lindex $fields 2]
            }
            reference {
                dict set timing latency [lindex $fields 1] [lindex $fields 3]
            }
            sdc {
                set command [lindex $fields 1]
                if {$command eq "set_clock_uncertainty" && [lindex $fields 2] eq "-setup"} {
                    dict set timing uncertainty [lindex $fields 4] [lindex $fields 3]
                } elseif {$command in {set_input_delay set_output_delay} && "-max" in $fields} {
                    set port [string range [lindex $fields end] 6 end]
                    dict set timing delay $port [lindex $fields 2]
                } elseif {$command eq "set_timing_derate" && [llength $fields] == 4 && [lindex $fields 2] eq "-late"} {
                    dict set timing late [lindex $fields 3]
                } elseif {$command eq "set_max_delay"} {
                    foreach field $fields {
                        foreach object [split $field " "] {
                            if {[string match ports:* $object]} { dict set timing excepted [string range $object 6 end] 1 }
                        }
                    }
                }
            }
            slack {
                lassign $fields - kind role - value end start
                if {$kind ne "max"} continue
                if {![dict exists $ends $end] || $value < [lindex [dict get $ends $end] 0]} {
                    dict set ends $end [list $value $start]
                }
                if {$role eq "output setup"} {
                    if {![dict exists $timing output $end] || $value < [dict get $timing output $end]} {
                        dict set timing output $end $value
                    }
                } elseif {$role eq "setup" && [string first / $start] < 0} {
                    if {![dict exists $timing input $start] || $value < [dict get $timing input $start]} {
                        dict set timing input $start $value
                    }
                    dict lappend paths $start $end
                }
            }
        }
    }
    close $file
    dict set timing ends $ends
    dict set timing paths $paths
    return $timing
}

# Fanout cones of input ports, traced in the final database from the port
# through combinational cells. A cone ends at the checked pins of registers,
# clock gates and macros, at output ports, and at any pin that the sign-off
# table lists as an endpoint (an inferred clock gate's data pin). The table
# names pins without the escapes that the database keeps.
namespace eval cone {
    variable cells {}
    variable nets {}
    variable ends {}
}

# inputs that a timing check ends at, and outputs by input, from the Liberty
proc cone::cell {name} {
    variable cells
    if {[dict exists $cells $name]} { return [dict get $cells $name] }
    set found [get_lib_cells -quiet */$name]
    if {![llength $found]} { error "no Liberty cell $name" }
    set checked {}
    set through {}
    foreach set [[lindex $found 0] timing_arc_sets] {
        set role [$set role]
        if {$role in {setup hold recovery removal}} {
            dict set checked [[$set to] name] 1
        } elseif {$role in {combinational {tristate enable} {tristate disable}}} {
            dict lappend through [[$set from] name] [[$set to] name]
        }
    }
    dict set cells $name [list [dict keys $checked] $through]
    return [dict get $cells $name]
}

# next nets and endpoints of one net, {nets endpoints}
proc cone::fanout {net} {
    variable nets
    variable ends
    set id [$net getId]
    if {[dict exists $nets $id]} { return [dict get $nets $id] }
    set next {}
    set reached {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend reached [string map {\\ {}} [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [$mterm getName]
        set name [string map {\\ {}} [$inst getName]]/$pin
        lassign [cell [$master getName]] checked through
        if {$pin in $checked || [dict exists $ends $name]} { lappend reached $name }
        if {[llength $checked] || [$master isBlock] || ![dict exists $through $pin]} continue
        foreach output [dict get $through $pin] {
            set driven [[$inst findITerm $output] getNet]
            if {$driven ne "NULL"} { lappend next $driven }
        }
    }
    dict set nets $id [list $next $reached]
    return [dict get $nets $id]
}

proc cone::trace {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "the port drives no net" }
    set queue [list $net]
    set seen [dict create [$net getId] 1]
    set reached {}
    for {set i 0} {$i < [llength $queue]} {incr i} {
        lassign [fanout [lindex $queue $i]] next ends
        foreach end $ends { dict set reached $end 1 }
        foreach net $next {
            if {[dict exists $seen [$net getId]]} continue
            dict set seen [$net getId] 1
            lappend queue $net
        }
    }
    return [dict keys $reached]
}

# cones of the given ports, {port {endpoints}}, and {port reason} for those
# that cannot be traced
proc fanout_cones {ports ends} {
    foreach lib [split $::env(LIBS)] {
        if {$lib ne ""} { read_liberty $lib }
    }
    set db [open_database $::env(FINAL_ODB)]
    set block [[$db getChip] getBlock]

    # every endpoint of the table must name a pin of the database
    set instances {}
    foreach inst [$block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }
    set unknown {}
    foreach end [dict keys $ends] {
        if {[regexp {^(.*)/([^/]+)$} $end -> inst pin]} {
            if {[dict exists $instances $inst] && [[dict get $instances $inst] findITerm $pin] ne "NULL"} continue
        } elseif {[$block findBTerm $end] ne "NULL"} {
            continue
        }
        lappend unknown $end
    }
    if {[llength $unknown]} {
        error "endpoints of the sign-off table that name no pin of [file tail $::env(FINAL_ODB)]: [llength $unknown], [join [lrange $unknown 0 2] {, }]"
    }

    set cone::ends $ends
    set cones {}
    set failed {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            dict set failed $port "no such port in [file tail $::env(FINAL_ODB)]"
        } elseif {[catch { dict set cones $port [cone::trace $bterm] } message]} {
            dict set failed $port $message
        }
    }
    return [list $cones $failed]
}

# feed points of the drop analysis, {net {x y} ...}
proc read_feed_points {path} {
    set points {}
    set net ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {sources\.(\w+)\s*=} $line -> net]} continue
        if {$net ne "" && [regexp {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line -> layer x y]} {
            dict lappend points $net [list $layer $x $y]
        }
    }
    close $file
    return $points
}

# lef: outline, pins by edge and layer, supply pins, obstructions
proc check_lef {} {
    set view lef
    set path $::env(HANDOFF_DIR)/mvbf.lef
    lassign [read_abstract $view $path] db master
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    lassign $::outline frozen_width frozen_height
    if {abs($width - $frozen_width) > 0.0005 || abs($height - $frozen_height) > 0.0005} {
        fail $view "macro mvbf is [um $width] x [um $height] um, not the frozen [um $frozen_width] x [um $frozen_height] um"
    } else {
        fact $view "macro mvbf, CLASS [$master getType], [um $width] x [um $height] um, the frozen outline"
    }
    if {[$master getType] ne "BLOCK"} { fail $view "macro mvbf is of class [$master getType], not BLOCK" }

    set final [open_database $::env(FINAL_ODB)]
    set block [[$final getChip] getBlock]
    set final_dbu [[$final getTech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr {double([$die dx]) / $final_dbu}]
    set die_height [expr {double([$die dy]) / $final_dbu}]
    if {abs($die_width - $width) > 0.0005 || abs($die_height - $height) > 0.0005} {
        fail $view "the final database's die is [um $die_width] x [um $die_height] um"
    }

    # signal pins against the plan and against the final database
    set supplies {}
    set groups {}
    set names {}
    set moved 0
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies $name $mterm
            continue
        }
        lappend names $name
        set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
        if {[llength $boxes] != 1} {
            fail $view "$name has [llength $boxes] shapes, not one"
            continue
        }
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        set x0 [expr {double([$box xMin]) / $dbu}]
        set y0 [expr {double([$box yMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set y1 [expr {double([$box yMax]) / $dbu}]
        set edges {}
        if {abs($x0) < 0.0005} { lappend edges west }
        if {abs($x1 - $width) < 0.0005} { lappend edges east }
        if {abs($y0) < 0.0005} { lappend edges south }
        if {abs($y1 - $height) < 0.0005} { lappend edges north }
        lassign [planned $name] edge layers
        if {$edges ne [list $edge]} {
            set where [expr {[llength $edges] ? "on the [join $edges { and }] edge" : "off every edge"}]
            fail $view "$name is $where, not on the $edge edge"
        }
        if {$layer ni $layers} {
            fail $view "$name is on $layer, not [join $layers { or }]"
        }
        set along [expr {$edge in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        regexp {^(s_axis_|m_axis_|[a-z]+_)} $name group
        dict lappend groups $group [list $name $edge $layer $along]

        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail $view "$name is not a port of the final database"
            continue
        }
        set final_boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
        set final_box [lindex $final_boxes 0]
        set same [expr {[llength $final_boxes] == 1 && [[$final_box getTechLayer] getName] eq $layer}]
        foreach {mine theirs} [list $x0 [$final_box xMin] $y0 [$final_box yMin] $x1 [$final_box xMax] $y1 [$final_box yMax]] {
            if {abs($mine - double($theirs) / $final_dbu) > 0.0005} { set same 0 }
        }
        if {!$same} {
            fail $view "$name does not lie where the final database has it"
            incr moved
        }
    }
    dict for {group entries} $groups {
        set edges [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
        set layers [lsort -unique [lmap entry $entries { lindex $entry 2 }]]
        set positions [lmap entry $entries { lindex $entry 3 }]
        set axis [expr {$edges in {north south} ? "x" : "y"}]
        fact $view [format "%s pins: %d on the %s edge, %s, %s %.2f to %.2f um" $group [llength $entries] \
            [join $edges { and }] [join $layers { and }] $axis \
            [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
    }
    set ports [lmap bterm [$block getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
    }]
    set missing [lmap port $ports { expr {$port in $names ? [continue] : $port} }]
    if {[llength $missing]} {
        fail $view "[llength $missing] ports of the final database have no pin, [lrange $missing 0 4]"
    } elseif {!$moved} {
        fact $view "[llength $names] signal pins, the ports of the final database, each where the database has it"
    }

    # supply straps and the feed points that sit on them
    set straps {}
    foreach {name type} {VDD POWER VSS GROUND} {
        if {![dict exists $supplies $name]} {
            fail $view "no supply pin $name"
            continue
        }
        set mterm [dict get $supplies $name]
        if {[$mterm getSigType] ne $type} { fail $view "$name is USE [$mterm getSigType], not $type" }
        set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
        set centres {}
        set widths {}
        set spans {}
        foreach box $boxes {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $::supply_layer} {
                fail $view "$name has a shape on $layer, not only on $::supply_layer"
                continue
            }
            set x0 [expr {double([$box xMin]) / $dbu}]
            set x1 [expr {double([$box xMax]) / $dbu}]
            lappend centres [expr {($x0 + $x1) / 2}]
            lappend widths [um [expr {$x1 - $x0}]]
            lappend spans "[um [expr {double([$box yMin]) / $dbu}]] to [um [expr {double([$box yMax]) / $dbu}]]"
            dict lappend straps $name [list $x0 [expr {double([$box yMin]) / $dbu}] $x1 [expr {double([$box yMax]) / $dbu}]]
        }
        if {![llength $centres]} {
            fail $view "$name has no strap on $::supply_layer"
            continue
        }
        set centres [lsort -real $centres]
        set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] { format %.3f [expr {$b - $a}] }]]
        fact $view "$name (USE $type): [llength $centres] straps on $::supply_layer, [join [lsort -unique $widths] {, }] um wide,\
            every [join $pitches {, }] um from x = [um [lindex $centres 0]] um, y [join [lsort -unique $spans] {, }] um"
    }
    set points [read_feed_points $::env(POWER_SOURCES)]
    foreach name {VDD VSS} {
        if {![dict exists $points $name]} {
            fail $view "the feed points hold none for $name"
            continue
        }
        set off 0
        set rows {}
        foreach point [dict get $points $name] {
            lassign $point layer x y
            lappend rows $y
            set on 0
            if {$layer eq $::supply_layer && [dict exists $straps $name]} {
                foreach strap [dict get $straps $name] {
                    lassign $strap x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set on 1; break }
                }
            }
            if {!$on} {
                incr off
                if {$off <= 3} { fail $view "the $name feed point ($x, $y) on $layer lies on no $name pin" }
            }
        }
        set rows [lsort -real -unique $rows]
        set steps [lsort -unique [lmap a [lrange $rows 0 end-1] b [lrange $rows 1 end] { format %.2f [expr {$b - $a}] }]]
        if {!$off} {
            fact $view "[llength [dict get $points $name]] $name feed points of the drop analysis lie on its pins,\
                in [llength $rows] rows of the chip's M8 straps at y = [lindex $rows 0] um and every [join $steps {, }] um"
        }
    }

    # obstructions, and nothing at all on the chip's layers
    set obstructions {}
    foreach obstruction [$master getObstructions] {
        dict lappend obstructions [[$obstruction getTechLayer] getName] \
            [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    }
    set extents {}
    foreach layer $::block_layers {
        if {![dict exists $obstructions $layer]} {
            fail $view "no obstruction on $layer"
            continue
        }
        set boxes [dict get $obstructions $layer]
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
        dict lappend extents [format "%s to %s x %s to %s um" [um [expr {double($x0) / $dbu}]] \
            [um [expr {double($x1) / $dbu}]] [um [expr {double($y0) / $dbu}]] [um [expr {double($y1) / $dbu}]]] $layer
    }
    dict for {extent layers} $extents {
        fact $view "obstruction on [join $layers {, }]: [llength [dict get $obstructions [lindex $layers 0]]] rectangle(s) over $extent"
    }
    foreach layer $::chip_layers {
        if {[dict exists $obstructions $layer]} { fail $view "obstruction on $layer, a layer of the chip" }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$layer in $::chip_layers} { fail $view "pin [$mterm getName] has a shape on $layer, a layer of the chip" }
            }
        }
    }
    set others [lmap layer [dict keys $obstructions] { expr {$layer in $::block_layers ? [continue] : $layer} }]
    if {[llength $others]} {
        fact $view "obstructions also on [join $others {, }]"
    }
    if {![llength [lmap layer $::chip_layers { expr {[dict exists $obstructions $layer] ? $layer : [continue]} }]]} {
        fact $view "no obstruction and no pin on [join $::chip_layers {, }]"
    }
}

# liberty: one corner's model, its core_clk arcs against the sign-off run
proc check_liberty {corner} {
    set view "liberty $corner"
    set path $::env(HANDOFF_DIR)/mvbf_$corner.lib
    if {![file readable $path]} { error "cannot read $path" }
    read_liberty $path
    set cells [get_lib_cells -quiet mvbf_$corner/*]
    set names [lmap cell $cells { get_name $cell }]
    if {$names ne "mvbf"} {
        fail $view "library mvbf_$corner holds [expr {[llength $names] ? $names : {no cell}}], not the one cell mvbf"
        return
    }
    set file [open $path]
    set text [read $file]
    close $file
    regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage
    regexp {nom_temperature\s*:\s*([-\d.]+)} $text -> temperature
    fact $view "$path read, library mvbf_$corner, cell mvbf, [format %.2f $voltage] V, [format %.0f $temperature] C"

    # The model's ports against the abstract. write_timing_model gives the
    # supplies as plain inputs, so they stay out of the wrapper.
    lassign [read_abstract $view $::env(HANDOFF_DIR)/mvbf.lef] abstract master
    set pins {}
    foreach mterm [$master getMTerms] { dict set pins [$mterm getName] [$mterm getIoType] }
    set cell [lindex $cells 0]
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} { lappend ports [[$members next] name] }
            $members finish
        } else {
            lappend ports [$port name]
        }
    }
    $iterator finish
    set unmatched [lmap port $ports { expr {[dict exists $pins $port] ? [continue] : $port} }]
    set missing [lmap pin [dict keys $pins] { expr {$pin in $ports ? [continue] : $pin} }]
    if {[llength $unmatched] || [llength $missing]} {
        fail $view "ports differ from the LEF pins: only in Liberty [lrange $unmatched 0 4], only in LEF [lrange $missing 0 4]"
    } else {
        fact $view "[llength $ports] ports, the LEF pins"
    }
    foreach supply {VDD VSS} {
        if {$supply ni $ports} continue
        set arcs [get_timing_arcs_of_port $cell $supply]
        if {$arcs} { fail $view "$supply has $arcs timing arcs" }
    }
    if {"VDD" in $ports} {
        fact $view "VDD and VSS are plain input pins with no arc (no pg_pin groups)"
    }
    regexp {pin\("core_clk"\)\s*\{.*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text -> tree_rise tree_fall
    if {[info exists tree_rise]} {
        fact $view "core_clk max_clock_tree_path [format %.1f $tree_rise] ps rising, [format %.1f $tree_fall] ps falling"
    }

    # a wrapper around the model, every pin on a port of its own
    set buses {}
    dict for {pin direction} $pins {
        if {$pin in {VDD VSS}} continue
        dict lappend buses [bus_name $pin] $pin
    }
    file mkdir $::env(WORK)
    set wrapper $::env(WORK)/readback_top_$corner.v
    set file [open $wrapper w]
    puts $file "// Generated by scripts/handoff_readback.tcl: mvbf as one instance, for its Liberty arcs."
    puts $file "module readback_top ([join [dict keys $buses] {, }]);"
    dict for {bus bits} $buses {
        set direction [string tolower [dict get $pins [lindex $bits 0]]]
        if {[llength $bits] == 1 && [lindex $bits 0] eq $bus} {
            puts $file "  $direction $bus;"
        } else {
            puts $file "  $direction \[[expr {[llength $bits] - 1}]:0\] $bus;"
        }
    }
    puts $file "  mvbf block ([join [lmap bus [dict keys $buses] { format ".%s(%s)" $bus $bus }] {, }]);"
    puts $file "endmodule"
    close $file
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    read_lef $::env(HANDOFF_DIR)/mvbf.lef
    read_verilog $wrapper
    link_design readback_top
    set_load $::port_load [all_outputs]
    sta::find_delays

    # arcs by port: clock, role, worst of rise and fall, in s
    set arcs {}
    foreach clock {core_clk apb_pclk} {
        foreach edge [get_timing_edges -from [get_pins block/$clock]] {
            switch -- [$edge role] {
                "Reg Clk to Q" { set kind output }
                setup { set kind setup }
                hold { set kind hold }
                default continue
            }
            set to [get_full_name [[$edge to] pin]]
            set port [string range $to 6 end]
            set worst {}
            foreach arc [$edge timing_arcs] {
                lassign [$edge arc_delays $arc] early late
                set value [expr {$kind eq "hold" ? $early : $late}]
                if {$worst eq "" || $value > $worst} { set worst $value }
            }
            dict set arcs $port $kind [list $clock $worst]
        }
    }
    set counts {}
    dict for {port kinds} $arcs { dict for {kind entry} $kinds { dict incr counts "[lindex $entry 0] $kind" } }
    fact $view "arcs by clock: [join [lmap {key count} $counts { format "%d %s" $count $key }] {, }]"

    # the block's own port timing from the sign-off run
    set table $::env(SIGNOFF_DIR)/timing/func/$corner/sta.tsv
    if {![file readable $table]} {
        fail $view "no sign-off timing $table to compare with"
        set timing {}
    } else {
        set timing [read_signoff_timing $table]
    }
    set limit [expr {[setting LIBERTY_TOLERANCE_PS 20.0] * 1e-12}]

    # One line for each bus, so a bus of 256 bits stays one fact. The
    # model is put into the sign-off run's own budget as the chip's timing
    # would use it: the outside of a port counts from the mean clock arrival
    # at the registers, which the sign-off run times late, and the chip
    # derates the model's clock-to-output arcs like any cell's, but not its
    # setup arcs.
    set groups {}
    dict for {port kinds} $arcs {
        dict for {kind entry} $kinds {
            lassign $entry clock value
            if {$clock ne "core_clk" || $kind eq "hold"} continue
            dict lappend groups [list [bus_name $port] $kind] [list $port $value]
        }
    }

    # The table lists one worst path to each endpoint, so the worst row that
    # starts at an input is only an upper bound on its slack: an endpoint of
    # its fanout cone whose row starts elsewhere can hide a worse path from
    # the input. The worst row anywhere in the cone is the lower bound, and
    # the model must lie between the two, give or take the tolerance. Output
    # rows end at the port itself, so an output's figure is exact.
    set inputs {}
    dict for {key entries} $groups {
        if {[lindex $key 1] ne "setup"} continue
        foreach entry $entries {
            set port [lindex $entry 0]
            if {[dict exists $timing delay $port] && ![dict exists $timing excepted $port]} { lappend inputs $port }
        }
    }
    set cones {}
    set untraced {}
    set traced 0
    if {[llength $timing] && [llength $inputs]} {
        if {[catch { fanout_cones $inputs [dict get $timing ends] } result]} {
            fail $view "the fanout cones of the inputs cannot be traced: $result"
        } else {
            lassign $result cones untraced
            set traced 1
            set sizes [lmap {port cone} $cones { llength $cone }]
            if {[llength $sizes]} {
                fact $view [format "fanout cones of %d inputs traced in %s, %d to %d endpoints each" [llength $sizes] \
                    [file tail $::env(FINAL_ODB)] [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes]]
            }
        }
    }

    set compared 0
    set bounded 0
    set worst_difference 0.0
    set not_compared {}
    foreach key [lsort [dict keys $groups]] {
        lassign $key bus kind
        set entries [dict get $groups $key]
        set values [lmap entry $entries { lindex $entry 1 }]
        set label [group_label $bus [lmap entry $entries { lindex $entry 0 }]]
        set what [expr {$kind eq "output" ? "clock-to-output at [format %.0f $::port_load] fF" : "setup"}]
        set line [format "core_clk %s %s %s to %s ps" $what $label [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]]]
        set differences {}
        set model_slacks {}
        set signoff_slacks {}
        set over {}
        set missed {}
        set intervals {}
        set unjudged {}
        foreach entry $entries {
            lassign $entry port value
            set found [expr {$kind eq "output" ? [dict exists $timing output $port] : [dict exists $timing input $port]}]
            set cone {}
            if {[dict exists $cones $port]} { set cone [dict get $cones $port] }
            if {![llength $timing]} {
                continue
            } elseif {[dict exists $timing excepted $port]} {
                dict set not_compared $port "a maximum delay bounds it, not the period"
                continue
            } elseif {![dict exists $timing delay $port] || ($kind eq "output" && !$found)} {
                dict set not_compared $port "the sign-off run times no path through it"
                continue
            } elseif {!$found} {
                if {[dict exists $untraced $port]} {
                    lappend unjudged [list $port "its fanout cone cannot be traced, [dict get $untraced $port]"]
                } elseif {!$traced} {
                    dict set not_compared $port "the sign-off run times no path through it"
                } elseif {[llength [lmap end $cone { expr {[dict exists $timing ends $end] ? $end : [continue]} }]]} {
                    lappend unjudged [list $port "no row of the sign-off table starts at it, and its fanout cone gives only a lower bound"]
                } else {
                    lappend unjudged [list $port "its fanout cone reaches no row of the sign-off table"]
                }
                continue
            }
            set period [expr {[dict get $timing period core_clk] * 1e-9}]
            set uncertainty [expr {[dict get $timing uncertainty core_clk] * 1e-9}]
            set late [dict get $timing late]
            set latency [expr {[dict get $timing latency core_clk] * 1e-9 * $late}]
            set delay [expr {[dict get $timing delay $port] * 1e-9}]
            if {$kind eq "output"} {
                set model [expr {$period + $latency - $delay - $uncertainty - $late * $value}]
                set signoff [expr {[dict get $timing output $port] * 1e-9}]
            } else {
                set model [expr {$period - $uncertainty - $latency - $delay - $value}]
                set upper [expr {[dict get $timing input $port] * 1e-9}]
                set lower $upper
                set lowest {}
                if {[dict exists $untraced $port]} {
                    lappend unjudged [list $port "its fanout cone cannot be traced, [dict get $untraced $port]"]
                } elseif {$traced} {
                    set outside [lmap end [dict get $timing paths $port] { expr {$end in $cone ? [continue] : $end} }]
                    set unlisted [lmap end $cone { expr {[dict exists $timing ends $end] ? [continue] : $end} }]
                    if {[llength $outside]} {
                        lappend unjudged [list $port "its own row's endpoint [lindex $outside 0] lies outside its fanout cone"]
                    } elseif {[llength $unlisted]} {
                        lappend unjudged [list $port "[llength $unlisted] of the [llength $cone] endpoints of its fanout cone match no row of the sign-off table, [lindex $unlisted 0] first"]
                    }
                    foreach end $cone {
                        if {![dict exists $timing ends $end]} continue
                        lassign [dict get $timing ends $end] slack start
                        if {$slack * 1e-9 < $lower} {
                            set lower [expr {$slack * 1e-9}]
                            set lowest [list $end $start]
                        }
                    }
                }
                if {$model > $upper} {
                    set signoff $upper
                    set where "above it, against the upper bound"
                } elseif {$model < $lower} {
                    set signoff $lower
                    set where "below it, against the lower bound"
                } else {
                    set signoff $model
                    set where "within it"
                }
                if {$lower < $upper} {
                    lappend intervals [list $port $lower $upper $where {*}$lowest]
                    lappend signoff_slacks $lower $upper
                    incr bounded
                }
            }
            lappend model_slacks $model
            lappend signoff_slacks $signoff
            set difference [expr {$model - $signoff}]
            lappend differences $difference
            incr compared
            if {abs($difference) > abs($worst_difference)} { set worst_difference $difference }
            if {abs($difference) > $limit} { lappend over [list $port $difference $model $signoff] }
            if {$model < 0} { lappend missed $port }
        }
        if {[llength $differences]} {
            append line [format ", slack in the sign-off budget %s to %s ps, sign-off %s to %s ps, model minus sign-off %s to %s ps" \
                [ps [tcl::mathfunc::min {*}$model_slacks]] [ps [tcl::mathfunc::max {*}$model_slacks]] \
                [ps [tcl::mathfunc::min {*}$signoff_slacks]] [ps [tcl::mathfunc::max {*}$signoff_slacks]] \
                [ps [tcl::mathfunc::min {*}$differences]] [ps [tcl::mathfunc::max {*}$differences]]]
            if {$kind eq "output"} {
                append line ", exact at the port's own row"
            } elseif {![llength $intervals]} {
                append line [expr {[llength $entries] == 1 ? ", a single figure" : ", a single figure for every bit"}]
            } else {
                lassign [lindex [lsort -index 3 $intervals] 0] port lower upper where end start
                if {[llength $entries] == 1} {
                    set which "an interval"
                } else {
                    set which "an interval for [llength $intervals] of [llength $entries] bits, $port"
                }
                append line [format ", %s %s to %s ps with the model %s (lower bound at %s, listed from %s)" \
                    $which [ps $lower] [ps $upper] $where $end $start]
            }
        }
        fact $view $line
        if {[llength $unjudged]} {
            lassign [lindex $unjudged 0] port reason
            fail $view "$what $label: [llength $unjudged] of [llength $entries] bits cannot be judged against the sign-off table, $port ($reason)"
        }
        if {[llength $over]} {
            set worst [lindex [lsort -real -decreasing -index 1 [lmap entry $over { lreplace $entry 1 1 [expr {abs([lindex $entry 1])}] }]] 0]
            foreach entry $over { if {[lindex $entry 0] eq [lindex $worst 0]} { set worst $entry } }
            lassign $worst port difference model signoff
            fail $view [format "%s %s: %d of %d bits differ from the sign-off run by more than %s ps, %s by %s ps (%s ps of slack against %s ps)" \
                $what $label [llength $over] [llength $entries] [ps $limit] $port [ps $difference] [ps $model] [ps $signoff]]
        }
        if {[llength $missed]} {
            fail $view "$what $label: the model misses the budget at [join [lrange $missed 0 2] {, }]"
        }
    }
    if {[llength $timing]} {
        if {!$compared} {
            fail $view "no core_clk port had a figure in the sign-off run"
        } else {
            fact $view [format "%d core_clk arcs compared with the sign-off run's port slacks at %s (mean arrival %s ps, late derate %s), %d of them against an interval, largest difference %s ps (limit %s ps)" \
                $compared $corner [ps [expr {[dict get $timing latency core_clk] * 1e-9}]] [dict get $timing late] $bounded [ps $worst_difference] [ps $limit]]
        }
    }
    set reasons {}
    dict for {port reason} $not_compared { dict lappend reasons $reason $port }
    dict for {reason ports} $reasons {
        fact $view "not compared: [join $ports {, }] ($reason)"
    }
    fact $view "not compared: hold arcs, and the arcs of apb_pclk"
}

proc get_timing_arcs_of_port {cell name} {
    set count 0
    foreach set [$cell timing_arc_sets] {
        foreach port [list [$set from] [$set to]] {
            if {$port ne "NULL" && [$port name] eq $name} { incr count }
        }
    }
    return $count
}

# netlists: read, linked, and written from the final database
proc check_netlist {supplies} {
    set file [expr {$supplies ? "mvbf_pg.v" : "mvbf.v"}]
    set view [expr {$supplies ? "netlist with supplies" : "netlist"}]
    set block [read_netlist $view $::env(HANDOFF_DIR)/$file [expr {!$supplies}]]
    set instances [$block getInsts]
    set ports [lmap bterm [$block getBTerms] { $bterm getName }]
    fact $view "$file read and linked on [expr {$supplies ? {LEF alone} : {LEF and the SS libraries}}], [llength $instances] instances, [llength [$block getNets]] nets, [llength $ports] ports"

    lassign [read_abstract $view $::env(HANDOFF_DIR)/mvbf.lef] abstract master
    set pins [lmap mterm [$master getMTerms] {
        expr {!$supplies && [$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {[lsort $pins] ne [lsort $ports]} {
        set only [lmap port $ports { expr {$port in $pins ? [continue] : $port} }]
        set absent [lmap pin $pins { expr {$pin in $ports ? [continue] : $pin} }]
        fail $view "ports differ from the LEF pins: only in the netlist [lrange $only 0 4], only in LEF [lrange $absent 0 4]"
    } else {
        fact $view "ports are the LEF pins[expr {$supplies ? ", VDD and VSS included" : ""}]"
    }

    # names, cells and the net on every pin, against the final database
    set final [open_database $::env(FINAL_ODB)]
    set final_block [[$final getChip] getBlock]
    set cells {}
    set nets {}
    foreach inst $instances {
        set name [$inst getName]
        dict set cells $name [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets $name/[[$iterm getMTerm] getName] [$net getName]
            }
        }
    }
    set physical {}
    set missing {}
    set other_cell {}
    set other_net {}
    set matched 0
    foreach inst [$final_block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {![dict exists $cells $name]} {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                dict incr physical [$master getType]
            } else {
                lappend missing $name
            }
            continue
        }
        incr matched
        if {[dict get $cells $name] ne [$master getName]} {
            lappend other_cell "$name ([dict get $cells $name], [$master getName] in the database)"
        }
        dict unset cells $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set key $name/[$mterm getName]
            set mine [expr {[dict exists $nets $key] ? [dict get $nets $key] : ""}]
            set theirs [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {$mine ne $theirs} { lappend other_net "$key ($mine, $theirs in the database)" }
        }
    }
    set extra [dict keys $cells]
    foreach {list what} [list $missing "database instances are not in the netlist" \
        $extra "netlist instances are not in the database" \
        $other_cell "instances have another cell than in the database" \
        $other_net "pins are on another net than in the database"] {
        if {[llength $list]} { fail $view "[llength $list] $what, [join [lrange $list 0 2] {, }]" }
    }
    if {![llength $missing] && ![llength $extra] && ![llength $other_cell] && ![llength $other_net]} {
        fact $view "the same $matched instances as [file tail $::env(FINAL_ODB)], each with the same cell and the same net on every signal pin"
    }
    set left_out [join [lmap {type count} $physical { format "%d %s" $count $type }] {, }]
    if {[llength $physical]} {
        if {$supplies} {
            fail $view "cells of the database are left out: $left_out"
        } else {
            fact $view "left out, as written: $left_out (taps, fill and decaps, which have no function)"
        }
    } else {
        fact $view "no cell of the database is left out"
    }

    # every supply pin of every instance on its rail
    if {$supplies} {
        set loose 0
        set example ""
        foreach inst $instances {
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type ni {POWER GROUND}} continue
                set net [$iterm getNet]
                set rail [expr {$type eq "POWER" ? "VDD" : "VSS"}]
                if {$net eq "NULL" || [$net getName] ne $rail} {
                    incr loose
                    if {$example eq ""} { set example "[$inst getName]/[[$iterm getMTerm] getName]" }
                }
            }
        }
        if {$loose} {
            fail $view "$loose supply pins are not on their rail, $example among them"
        } else {
            fact $view "every supply pin of every instance is on VDD or VSS"
        }
    }
}

# sdc: one mode's constraints on the netlist, every object found
proc check_sdc {mode} {
    set view "sdc $mode"
    set path $::env(HANDOFF_DIR)/mvbf_$mode.sdc
    read_netlist $view $::env(HANDOFF_DIR)/mvbf.v
    if {![file readable $path]} { error "cannot read $path" }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {^# Generated by (\S+)} $text -> generator]} {
        fail $view "[file tail $path] does not say what generated it"
    }

    # Each query that finds nothing is kept. The queries stay loud, so the
    # tool's own warning goes to the log as well.
    set ::unmatched {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
        rename ::$command ::readback_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::readback_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND [lindex $args end]" }
            return $found
        }]
    }
    set status [catch { read_sdc $path } message]
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
        rename ::$command {}
        rename ::readback_$command ::$command
    }
    if {$status} {
        fail $view "[file tail $path] did not read: $message"
        return
    }
    set commands {}
    foreach line [split $text "\n"] {
        if {[regexp {^([a-z_]+)\s} $line -> command]} { dict incr commands $command }
    }
    set clocks [lmap clock [all_clocks] { format "%s %s ps" [get_name $clock] [format %.0f [expr {[get_property $clock period] }]] }]
    fact $view "[file tail $path] read on mvbf.v, clocks [join $clocks {, }]"
    fact $view "commands: [join [lmap {command count} $commands { format "%d %s" $count $command }] {, }]"
    if {[llength $::unmatched]} {
        fail $view "queries that match nothing in the netlist: [llength $::unmatched], [join [lrange $::unmatched 0 2] {, }]"
    } else {
        set queries [regexp -all {\[get_(ports|pins|cells|nets|clocks|lib_cells|lib_pins) } $text]
        fact $view "all $queries object queries match the netlist"
    }
}

# gds: top cell, outline, layers and cells without layout, by the Python helper
proc check_gds {} {
    set view gds
    lassign [read_abstract $view $::env(HANDOFF_DIR)/mvbf.lef] abstract master
    set dbu [[$abstract getTech] getDbUnitsPerMicron]
    set arguments [list --gds $::env(HANDOFF_DIR)/mvbf.gds --tech-file $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
        --top mvbf --die [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    set extents {}
    foreach obstruction [$master getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        set box [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
        if {[dict exists $extents $layer]} {
            lassign [dict get $extents $layer] x0 y0 x1 y1
            set box [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
                [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
        }
        dict set extents $layer $box
    }
    dict for {layer box} $extents {
        lappend arguments --obstruction $layer {*}[lmap value $box { expr {double($value) / $dbu} }]
    }
    foreach layer $::chip_layers { lappend arguments --empty $layer }

    # macros of the final database, which the GDS may leave as black boxes
    set final [open_database $::env(FINAL_ODB)]
    set macros {}
    foreach inst [[[$final getChip] getBlock] getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set macros [[$inst getMaster] getName] 1 }
    }
    foreach macro [dict keys $macros] { lappend arguments --black-box $macro }

    set pins $::env(WORK)/gds_pins.txt
    set file [open $pins w]
    foreach mterm [$master getMTerms] { puts $file [$mterm getName] }
    close $file
    lappend arguments --pins $pins

    set status [catch {exec $::env(PYTHON_EXE) [file dirname [info script]]/handoff_gds.py {*}$arguments 2>@1} output]
    set lines 0
    foreach line [split $output "\n"] {
        if {[regexp {^FAIL gds: } $line]} {
            incr ::failures
            puts $line
            incr lines
        } elseif {[regexp {^gds: } $line]} {
            puts $line
            incr lines
        }
    }
    if {$status && !$::failures} {
        fail $view "the GDS reader failed: [lrange [split $output "\n"] end-3 end]"
    } elseif {!$lines} {
        fail $view "the GDS reader reported nothing"
    }
}

# A part runs in a session of its own, since every netlist and model needs
# its own link. Without PART the script runs every part in turn.
set part [setting PART]
if {$part ne ""} {
    if {[catch {
        switch -glob -- $part {
            lef { check_lef }
            liberty:* { check_liberty [lindex [split $part :] 1] }
            netlist { check_netlist 0 }
            netlist_pg { check_netlist 1 }
            sdc:* { check_sdc [lindex [split $part :] 1] }
            gds { check_gds }
            default { error "no part $part" }
        }
    } message]} {
        fail $part "$message"
    }
    puts "handoff_readback: part $part finished"
    exit [expr {$failures ? 1 : 0}]
}

foreach name {HANDOFF_DIR FINAL_ODB LIBS PLATFORM_DIR SIGNOFF_DIR POWER_SOURCES PYTHON_EXE WORK} {
    if {[setting $name] eq ""} {
        puts "FAIL readback: $name is not set"
        exit 1
    }
}
file mkdir $::env(WORK)
fact readback "views in $::env(HANDOFF_DIR), final database $::env(FINAL_ODB), sign-off run in $::env(SIGNOFF_DIR)"
set parts [setting PARTS {lef liberty:SS liberty:FF netlist netlist_pg sdc:func sdc:shift gds}]
foreach part $parts {
    set ::env(PART) $part
    set log $::env(WORK)/readback_[string map {: _} $part].log
    set status [catch {exec openroad -no_init -threads [ord::thread_count] -exit [info script] > $log 2>@1}]
    set file [open $log]
    set output [split [read $file] "\n"]
    close $file
    foreach line $output {
        if {[regexp {^FAIL } $line]} {
            incr failures
            puts $line
        } elseif {[regexp {^(lef|liberty|netlist|sdc|gds)[ :]} $line]} {
            puts $line
        }
    }
    if {"handoff_readback: part $part finished" ni $output} {
        fail $part "the session ended early ([join [lrange [lsearch -all -inline -not -exact $output {}] end-2 end] { / }]), log in $log"
    } elseif {$status && ![llength [lsearch -all -regexp $output {^FAIL }]]} {
        fail $part "the session failed without a FAIL line, log in $log"
    }
}
unset ::env(PART)
if {$failures} {
    puts "handoff_readback: $failures failures"
    exit 1
}
puts "handoff_readback: passed"
exit 0
