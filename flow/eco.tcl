# Timing ECO on the routed block
# openroad -threads N -exit flow/eco.tcl, with ODB_IN, ODB_OUT, SPEF,
# SLOW_LIBS, FAST_LIBS, PLATFORM_DIR, MVBF_FLOW_SDC, MVBF_FUNC_SDC
# and DONT_USE_CELLS set.
#
# The routed database is timed at SS and FF with its extracted parasitics.
# If every path meets setup and hold, the database is written unchanged.
# Where setup is missed, the LVT cells on each violating path become their
# SLVT twins, which have the same footprint and pins, so no wire changes and
# the extracted parasitics stand. The result is timed again and written.
#
# What this OpenROAD did on a small routed test block (ORFS's gcd on ASAP7):
# repair_timing's setup moves stopped with RSZ-0074 (a global route that
# misses a pin), and crashed in the router's callbacks without global
# routing; after repair_timing -hold, the detailed router re-routed the whole
# block and left 5,299 violations. Hold misses are therefore reported here
# and not repaired.

foreach name {ODB_IN ODB_OUT SPEF SLOW_LIBS FAST_LIBS PLATFORM_DIR
              MVBF_FLOW_SDC MVBF_FUNC_SDC DONT_USE_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 1
    }
}

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB_IN)
set block [ord::get_db_block]

proc slacks {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    utl::report [format "eco %s: worst setup %.1f ps, total %.1f ps, worst hold %.1f ps, over SS and FF" \
        $label $setup $tns $hold]
    return [list $setup $hold]
}

proc dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# LVT cells on setup-violating paths become SLVT, worst paths first, until
# no path violates or no cell on the violating paths can change.
proc swap_vt {} {
    set db [ord::get_db]
    set swapped 0
    for {set pass 1} {$pass <= 20} {incr pass} {
        set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max 0 -sort_by_slack]
        if {[llength $ends] == 0} break
        set changed 0
        foreach end $ends {
            # the path's pins run from the endpoint back to the launching
            # register's clock pin, behind which lies the clock tree
            foreach pin [[$end path] pins] {
                if {[string equal -nocase [get_property $pin lib_pin_name] clk]} break
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst eq "NULL" || $inst eq ""} continue
                set name [[$inst getMaster] getName]
                if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} continue
                set twin ${base}_ASAP7_75t_SL
                if {[dont_use $twin]} continue
                set master [$db findMaster $twin]
                if {$master eq "NULL"} continue
                $inst swapMaster $master
                incr changed
            }
        }
        utl::report "eco: Vt pass $pass, [llength $ends] violating endpoints, $changed cells to SLVT"
        incr swapped $changed
        if {$changed == 0} break
    }
    return $swapped
}

# The SDC takes its port delays from the built tree, timed with the
# extracted parasitics, so it is read after them. The SPEF comes from
# flow/eco_extract.tcl, run on the same database in a session of its own.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
source $::env(MVBF_FLOW_SDC)
set_propagated_clock [all_clocks]
lassign [slacks "routed"] setup hold

if {$setup >= 0 && $hold >= 0} {
    utl::report "eco: no violation, the routed database goes on unchanged"
    write_db $::env(ODB_OUT)
    exit 0
}

if {$setup < 0} {
    utl::report "eco: [swap_vt] cells swapped to SLVT"
    lassign [slacks "after the Vt swap"] setup hold
}

if {$hold < 0} {
    utl::report "eco: hold is missed and left to sign-off, which lists every miss"
}

write_db $::env(ODB_OUT)
