# Layout targets of the specification that the sign-off run does not judge
# openroad -exit scripts/report_layout.tcl, with ODB, SDC, LIBS, FAST_LIBS and PLATFORM_DIR set

set rows {}
set failures 0

proc row {figure corner value limit {problem ""}} {
    global rows failures
    if {$problem ne ""} {
        incr failures
        puts "FAIL $figure${corner}: $problem"
        lappend rows [list $figure $corner $value $limit FAIL $problem]
    } else {
        lappend rows [list $figure $corner $value $limit pass ""]
    }
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

proc print_table {} {
    global rows
    set format "%-42s %-6s %18s %18s  %s"
    puts ""
    puts [format $format figure corner measured limit result]
    puts [string repeat - 96]
    foreach entry $rows {
        lassign $entry figure corner value limit verdict
        puts [format $format $figure [string trimleft $corner " ,"] $value $limit $verdict]
    }
}

proc finish {} {
    global failures
    print_table
    if {$failures} {
        puts "report_layout: $failures failures"
        exit 1
    }
    puts "report_layout: passed"
    exit 0
}

# Late arrival of the rising clock edge at a pin, {corner ps}, with the
# clocks propagated
proc rising_arrival {pin clock} {
    set found {}
    set edge_time [[sta::find_clock $clock] time rise]
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} continue
            if {$name ne $clock} continue
            set time [ps [expr {[$path arrival] - $edge_time}]]
            if {![dict exists $found $corner] || $time > [dict get $found $corner]} { dict set found $corner $time }
        }
        $paths finish
    }
    return $found
}

proc clock_names {objects} {
    lmap object $objects { expr {[catch {get_name $object} name] ? $object : $name} }
}

# The SDC's clock-path slew limits, seen as the SDC is read
set clock_slew_limits {}
rename set_max_transition ::layout_set_max_transition
proc set_max_transition {args} {
    global clock_slew_limits
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
        foreach name [clock_names [lindex $args end]] {
            if {![dict exists $clock_slew_limits $name] || $value < [dict get $clock_slew_limits $name]} {
                dict set clock_slew_limits $name $value
            }
        }
    }
    uplevel 1 [list ::layout_set_max_transition {*}$args]
}

# setup uncertainty and cell derates, from which the clock limits follow
set setup_uncertainty {}
set derates {}
rename set_clock_uncertainty ::layout_set_clock_uncertainty
proc set_clock_uncertainty {args} {
    global setup_uncertainty
    if {"-setup" in $args && "-from" ni $args && "-to" ni $args} {
        set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
        foreach name [clock_names [lindex $args end]] { dict set setup_uncertainty $name $value }
    }
    uplevel 1 [list ::layout_set_clock_uncertainty {*}$args]
}
rename set_timing_derate ::layout_set_timing_derate
proc set_timing_derate {args} {
    global derates
    set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
    set last [lindex $args end]
    if {"-cell_delay" in $args && ([string match -* $last] || $last eq $value)} {
        foreach side {-early -late} {
            if {$side in $args} { dict set derates $side $value }
        }
    }
    uplevel 1 [list ::layout_set_timing_derate {*}$args]
}

# libraries, database and parasitics
foreach name {ODB SDC LIBS FAST_LIBS} {
    if {[setting $name ""] eq ""} {
        row inputs "" - - "$name is not set"
        finish
    }
}
if {[catch {
    define_corners slow fast
    foreach lib $::env(LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
    read_db $::env(ODB)
} message]} {
    row inputs "" - - "the database or libraries could not be read: $message"
    finish
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# A built tree leaves no clock pin of a register, gate or SRAM on a port's
# own net. Clocks stay ideal on a database without one, and their figures
# fail.
set tree_built 1
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set net [get_nets -quiet [[$bterm getNet] getName]]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set port [$load liberty_port]
        if {$port ne "NULL" && [get_property $port is_clock]} { set tree_built 0 }
    }
}
set ::clock_tree_built $tree_built

if {[catch { read_sdc $::env(SDC) } message]} {
    row inputs "" - - "$::env(SDC) could not be read: $message"
    finish
}

if {[setting SPEF_SLOW ""] ne "" || [setting SPEF_FAST ""] ne ""} {
    set parasitics SPEF
    if {[catch {
        read_spef -corner slow $::env(SPEF_SLOW)
        read_spef -corner fast $::env(SPEF_FAST)
    } message]} {
        row parasitics "" - - "the SPEF could not be read: $message"
        finish
    }
} else {
    set parasitics "placement estimate"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
puts "database $::env(ODB)"
puts "constraints $::env(SDC), clock tree [expr {$tree_built ? {built, clocks propagated} : {not built, clocks ideal}}]"
puts "parasitics $parasitics"

# Clock slew at every pin of the tree, against the SDC's clock-path limits.
# Each further mode is measured in a session of its own, since the port
# delays of one mode's SDC can't be replaced by another's in one session.
proc clock_tree_pins {clock} {
    set found {}
    set front [get_property $clock sources]
    while {[llength $front]} {
        set next {}
        foreach pin $front {
            if {[dict exists $found $pin]} continue
            dict set found $pin 1
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
                if {[get_property $pin is_register_clock]} continue
                foreach out [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
                    if {[sta::is_clock $out]} { lappend next $out }
                }
            } else {
                if {[get_property $pin is_port]} {
                    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
                    set net [get_nets -quiet [[$bterm getNet] getName]]
                } else {
                    set net [get_nets -quiet -of_objects $pin]
                }
                if {$net in {"" NULL}} continue
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] { lappend next $load }
            }
        }
        set front $next
    }
    return [dict keys $found]
}

proc measure_clock_slew {mode} {
    global clock_slew_limits tree_built
    if {![dict size $clock_slew_limits]} {
        row "clock slew ($mode)" "" - - "the SDC names a clock-path slew limit that reading it did not set"
        return
    }
    dict for {clock limit} $clock_slew_limits {
        foreach corner {slow fast} {
            set figure "clock slew $clock ($mode)"
            if {!$tree_built} {
                row $figure ", $corner" - "$limit ps" "no clock tree in the database"
                continue
            }
            set scenes [sta::find_scenes $corner]
            set worst 0.0
            set worst_pin ""
            set over 0
            foreach pin [clock_tree_pins [get_clocks $clock]] {
                foreach vertex [$pin vertices] {
                    foreach rf {rise fall} {
                        set slew [$vertex slew_scenes_string $rf $scenes max 0 2]
                        if {![string is double -strict $slew]} {
                            row $figure ", $corner" - "$limit ps" "slew '$slew' at [get_full_name $pin] is unreadable"
                            return
                        }
                        if {$slew > $limit} { incr over }
                        if {$slew > $worst} {
                            set worst $slew
                            set worst_pin [get_full_name $pin]
                        }
                    }
                }
            }
            set problem ""
            if {$worst_pin eq ""} {
                set problem "no clock tree pins found"
            } elseif {$over} {
                set problem [format "%d pin edges over %s ps, worst %.1f ps at %s" $over $limit $worst $worst_pin]
            }
            row $figure ", $corner" [format "%.1f ps" $worst] "$limit ps" $problem
        }
    }
}

proc sdc_limits_clock_slew {path} {
    set file [open $path]
    set text [read $file]
    close $file
    regexp {(?n)^[^#]*set_max_transition[^\n]*-clock_path} $text
}

set mode [file rootname [file tail $::env(SDC)]]
if {[setting CLOCK_SLEW_ONLY 0]} {
    measure_clock_slew $mode
    foreach entry $rows { puts "ROW $entry" }
    finish
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set problem [expr {$core_width * $core_height > 0 ? "" : "the core has no area"}]
row die "" [format "%.2f x %.2f um" $die_width $die_height] - $problem
row core "" [format "%.2f x %.2f um" $core_width $core_height] - $problem
puts [format "outline: die %.2f x %.2f um, aspect %.2f, core %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width / max($die_height, 1e-9)}] $core_width $core_height]

# Utilization, cells, taps and macros over the core, fill and decap aside.
# The core was sized for 46% from the synthesized netlist. The tree, hold
# buffers and repair after routing add cells and no core, and we allow them
# five points before the outline, fixed at RTL freeze, stops fitting.
set target [setting UTILIZATION_TARGET 46.0]
set tolerance [setting UTILIZATION_TOLERANCE 5.0]
set area 0.0
set cells 0
set flavors {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
        dict incr flavors [dict get {R RVT L LVT SL SLVT} $flavor]
    } else {
        dict incr flavors unknown
        dict lappend unknown_masters $name
    }
}
set limit [format "%.1f +- %.1f %%" $target $tolerance]
if {$core_width * $core_height > 0} {
    set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
    set problem ""
    if {abs($utilization - $target) > $tolerance} {
        set problem [format "%.1f%% lies outside %s" $utilization $limit]
    }
    row utilization "" [format "%.1f %%" $utilization] $limit $problem
} else {
    row utilization "" - $limit "the core has no area"
}

# Vt mix, by count of standard cells
set slvt_max [setting SLVT_MAX_PCT 35.0]
if {!$cells} {
    row "SLVT share" "" - "$slvt_max %" "no standard cells"
} elseif {[dict exists $flavors unknown]} {
    row "SLVT share" "" - "$slvt_max %" "no threshold flavor in [lrange [lsort -unique [dict get $unknown_masters]] 0 4]"
} else {
    set slvt [expr {[dict exists $flavors SLVT] ? [dict get $flavors SLVT] : 0}]
    set share [expr {100.0 * $slvt / $cells}]
    set problem [expr {$share > $slvt_max ? [format "%.1f%% of %d cells are SLVT" $share $cells] : ""}]
    row "SLVT share" "" [format "%.1f %%" $share] "$slvt_max %" $problem
    dict for {flavor count} $flavors { puts [format "cells %-4s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]] }
}

# Clock skew and insertion over register and SRAM clock pins, by clock and
# corner. The 5% late and early derates put 10% of every clock path that a
# launch and a capture register don't share into the path's skew. Across
# the block's boundary that is the whole insertion, so we keep 10% of the
# insertion within the clock's setup uncertainty (30 ps on core_clk, so
# 300 ps). Port budgets count from the mean arrival, and we let a register
# sit up to the setup uncertainty either side of it, so the spread of
# arrivals may be twice the setup uncertainty (60 ps on core_clk). The
# hold uncertainty bounds neither, since hold repair pads the short paths.
# A clock can get an insertion limit of its own (INSERTION_MAX_PS_<clock>)
# where the time to cross the block rules the derived one out.
set sinks [all_registers -clock_pins]
sta::worst_slack_cmd max
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[$clock is_virtual]} continue
    set skew_max [setting SKEW_MAX_PS ""]
    set insertion_max [setting INSERTION_MAX_PS [setting INSERTION_MAX_PS_$name ""]]
    set derived ""
    if {![dict exists $setup_uncertainty $name]} {
        set derived "the SDC sets no setup uncertainty on $name"
    } elseif {![dict exists $derates -late] || ![dict exists $derates -early]} {
        set derived "the SDC sets no late and early cell derates"
    } else {
        set uncertainty [dict get $setup_uncertainty $name]
        set spread [expr {[dict get $derates -late] - [dict get $derates -early]}]
        puts [format "%s: setup uncertainty %s ps, derates %s and %s, so skew up to %.0f ps and insertion up to %.0f ps" \
            $name $uncertainty [dict get $derates -early] [dict get $derates -late] [expr {2.0 * $uncertainty}] [expr {$uncertainty / $spread}]]
        if {$skew_max eq ""} { set skew_max [expr {2.0 * $uncertainty}] }
        if {$insertion_max eq ""} { set insertion_max [expr {$uncertainty / $spread}] }
    }
    set arrivals {}
    if {$tree_built} {
        foreach pin $sinks {
            dict for {corner time} [rising_arrival $pin $name] { dict lappend arrivals $corner $time }
        }
    }
    foreach corner {slow fast} {
        set skew_limit [expr {$skew_max eq "" ? "-" : [format "%.0f ps" $skew_max]}]
        set insertion_limit [expr {$insertion_max eq "" ? "-" : [format "%.0f ps" $insertion_max]}]
        if {!$tree_built} {
            row "$name skew" ", $corner" - $skew_limit "no clock tree in the database"
            row "$name insertion" ", $corner" - $insertion_limit "no clock tree in the database"
            continue
        }
        if {![dict exists $arrivals $corner]} {
            row "$name skew" ", $corner" - $skew_limit "no register clock pin has an arrival of $name"
            row "$name insertion" ", $corner" - $insertion_limit "no register clock pin has an arrival of $name"
            continue
        }
        set times [dict get $arrivals $corner]
        set latest [tcl::mathfunc::max {*}$times]
        set skew [expr {$latest - [tcl::mathfunc::min {*}$times]}]
        set problem $derived
        if {$problem eq "" && $skew > $skew_max} { set problem [format "%.1f ps over %d sinks" $skew [llength $times]] }
        row "$name skew" ", $corner" [format "%.1f ps" $skew] $skew_limit $problem
        set problem $derived
        if {$problem eq "" && $latest > $insertion_max} { set problem [format "%.1f ps" $latest] }
        row "$name insertion" ", $corner" [format "%.1f ps" $latest] $insertion_limit $problem
    }
}

# The exchange, bank register to bank register at SS. Its wire share is
# the net delay along the worst path over the path's delay from the launch
# clock pin to the capture D pin.
set slack_min [setting EXCHANGE_SLACK_MIN_PS 0.0]
set banks [get_cells -quiet u_eig.g_bank* -filter "is_clock_gate == 0"]
set ends {}
if {[llength $banks]} {
    set ends [find_timing_paths -from $banks -to $banks -path_delay max -group_path_count 1 -scenes slow]
}
if {![llength $ends]} {
    row "exchange slack" ", slow" - ">= $slack_min ps" "no path from a bank register to a bank register"
    row "exchange wire share" ", slow" - - "no path from a bank register to a bank register"
} else {
    set end [lindex $ends 0]
    set slack [ps [$end slack]]
    set problem [expr {$slack < $slack_min ? [format "%.1f ps" $slack] : ""}]
    row "exchange slack" ", slow" [format "%.1f ps" $slack] ">= $slack_min ps" $problem

    set points [get_property $end points]
    set start [[lindex $points 0] pin]
    set clock [get_name [get_property $end startpoint_clock]]
    set clock_pin [get_pins -of_objects [$start instance] -filter "is_register_clock"]
    if {$tree_built} {
        set launch [rising_arrival $clock_pin $clock]
    } else {
        set launch [list slow [ps [[sta::find_clock $clock] time rise]]]
    }
    set wire 0.0
    set previous ""
    foreach point $points {
        set pin [$point pin]
        set arrival [ps [$point arrival]]
        if {$previous ne "" && [get_property [lindex $previous 0] direction] eq "output" && [get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $arrival - [lindex $previous 1]}]
        }
        set previous [list $pin $arrival]
    }
    set data [expr {[dict exists $launch slow] ? [ps [$end data_arrival_time]] - [dict get $launch slow] : 0.0}]
    if {$data > 0} {
        row "exchange wire share" ", slow" [format "%.1f %%" [expr {100.0 * $wire / $data}]] -
    } else {
        row "exchange wire share" ", slow" - - [format "the path's delay reads %.1f ps" $data]
    }
    puts [format "exchange: %s to %s, %.1f ps from the launch clock pin, %.1f ps of it wire (%s)" \
        [get_full_name $start] [get_full_name [[lindex $points end] pin]] $data $wire $parasitics]
}

# clock slew, every mode
set mode_sdcs [setting MODE_SDCS $::env(SDC)]
set limited {}
foreach sdc $mode_sdcs {
    if {[catch { sdc_limits_clock_slew $sdc } found]} {
        row "clock slew" "" - - "$sdc could not be read: $found"
    } elseif {$found} {
        lappend limited $sdc
    }
}
if {[dict size $clock_slew_limits] && [file normalize $::env(SDC)] ni [lmap sdc $limited { file normalize $sdc }]} {
    lappend limited $::env(SDC)
}
if {![llength $limited]} {
    puts "clock slew: not limited by the SDC"
}
foreach sdc $limited {
    if {[file normalize $sdc] eq [file normalize $::env(SDC)]} {
        measure_clock_slew $mode
        continue
    }
    set other [file rootname [file tail $sdc]]
    set main $::env(SDC)
    set ::env(SDC) $sdc
    set ::env(CLOCK_SLEW_ONLY) 1
    set status [catch {exec openroad -no_init -threads [ord::thread_count] -exit [info script] 2>@1} output]
    set ::env(SDC) $main
    unset ::env(CLOCK_SLEW_ONLY)
    set found 0
    foreach line [split $output "\n"] {
        if {[regexp {^ROW (.*)$} $line -> entry]} {
            lassign $entry figure corner value limit verdict problem
            row $figure $corner $value $limit $problem
            incr found
        }
    }
    if {!$found} {
        row "clock slew ($other)" "" - - "its session reported nothing: [lrange [split $output \n] end-5 end]"
    } elseif {$status && ![regexp {\nFAIL } $output]} {
        row "clock slew ($other)" "" - - "its session failed: [lrange [split $output \n] end-5 end]"
    }
}

finish
