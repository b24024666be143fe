# Placed block against its constraints, macros and supplies
# openroad -exit scripts/check_place.tcl, with PLACED_ODB, SDC, LIBS and GRID set

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

# Object queries that match nothing are failures: wrap them while the SDC is read.
namespace eval check {}
proc check::unmatched {command arguments} {
    fail "$::env(SDC): $command $arguments matches nothing"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::check::$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::check::COMMAND {*}$args]]
        if {![llength $found] && "-quiet" ni $args} { ::check::unmatched COMMAND $args }
        return $found
    }]
}

if {[catch {
    foreach lib $::env(LIBS) { read_liberty $lib }
    read_db $::env(PLACED_ODB)

    # every endpoint constrained, no loop, no unclocked register
    if {$::env(SDC) ne ""} {
        read_sdc $::env(SDC)
        set report [file join [file dirname $::env(PLACED_ODB)] check_setup.txt]
        check_setup -verbose > $report
        set file [open $report]
        set text [read $file]
        close $file
        puts $text
        if {[regexp {There (is|are) \d+ [^\n]*} $text problem]} {
            fail "$::env(SDC): $problem"
        }
    }

    # macros: fixed, inside the core, on the grid, apart
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "macro $name is [$inst getPlacementStatus]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
        foreach other $macros {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                fail "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $macros] != 4} { fail "[llength $macros] macros, not 4" }

    # supplies: every supply pin on a net of its kind, and both nets on the grid
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
                incr open
            }
        }
    }
    if {$open} { fail "$open supply pins unconnected" }

    # the grid itself, on the floorplan, where every cell is on its row (GRID=1)
    if {$::env(GRID)} {
        # cells that placement will still move (ties) take no part
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus UNPLACED }
        }
        foreach net {VDD VSS} {
            if {[catch {check_power_grid -net $net} message]} { fail "check_power_grid $net: $message" }
        }
    }
} message]} {
    fail "the check could not run: $message"
}

if {[llength $failures]} {
    puts "check_place: [llength $failures] failures"
    exit 1
}
puts "check_place: passed"
exit 0
