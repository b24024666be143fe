# Timing ECO on the routed block
# openroad -threads N -exit flow/eco.tcl, with ODB_IN, ODB_OUT, SPEF, SLOW_LIBS,
# FAST_LIBS, PLATFORM_DIR, MVBF_FLOW_SDC, MVBF_FUNC_SDC, DONT_USE_CELLS,
# ECO_PLACED_ODB and ECO_ROUTE_NETS set, and optionally ECO_HOLD_MARGIN and
# ECO_SETUP_MARGIN (ps), ECO_DELAY_CELL and ECO_SLEW_CELL. Without a change that needs
# routing it writes ODB_OUT; with one it writes ECO_PLACED_ODB and the nets
# to route into ECO_ROUTE_NETS, for flow/eco_route.tcl.

foreach name {ODB_IN ODB_OUT SPEF SLOW_LIBS FAST_LIBS PLATFORM_DIR
              MVBF_FLOW_SDC MVBF_FUNC_SDC DONT_USE_CELLS ECO_PLACED_ODB ECO_ROUTE_NETS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 1
    }
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

proc endpoint_count {corner delay limit} {
    llength [find_timing_paths -scenes $corner -path_delay $delay -slack_max $limit \
        -group_path_count 1000000 -endpoint_path_count 1]
}

# worst slack and failing endpoints at each corner, in ps; returns the worst
# setup and hold over both
proc slacks {label} {
    set worst {}
    foreach corner {slow fast} name {SS FF} {
        set scene [sta::find_scene $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        utl::report [format "eco %s, %s: setup %.1f ps (%d endpoints under 0), hold %.1f ps (%d under 0, %d under %s ps)" \
            $label $name $setup [endpoint_count $corner max 0] \
            $hold [endpoint_count $corner min 0] [endpoint_count $corner min $::hold_margin] $::hold_margin]
        lappend worst $setup $hold
    }
    lassign $worst slow_setup slow_hold fast_setup fast_hold
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    utl::report "eco $label: $slew pins over their slew limit, $cap over their capacitance limit"
    return [list [expr {min($slow_setup, $fast_setup)}] [expr {min($slow_hold, $fast_hold)}] [expr {$slew + $cap}]]
}

# A failed database is kept beside the output for a look, never as it.
proc fail {reason} {
    utl::report "eco: $reason"
    write_db [file rootname $::env(ODB_OUT)]_eco_failed.odb
    exit 1
}

proc dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# LVT cells on setup-violating paths become SLVT, worst paths first, until
# no path violates or no cell on the violating paths can change. The twins
# have the same footprint and pins, so no wire changes and the extracted
# parasitics stand.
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

# pins over a limit (-max_slew or -max_capacitance) at any corner
proc limit_violators {check} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}

# connections of a net, as a sorted list of instance and pin names
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# The SDC takes its port delays from the built tree, timed with the
# extracted parasitics, so it is read after them. The SPEF comes from
# flow/eco_extract.tcl, run on the same database in a session of its own.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
source $::env(MVBF_FLOW_SDC)
set_propagated_clock [all_clocks]
set hold_margin [setting ECO_HOLD_MARGIN 0]
lassign [slacks "routed"] setup hold electrical

if {$setup >= 0 && $hold >= $hold_margin && $electrical == 0} {
    utl::report "eco: no violation, the routed database goes on unchanged"
    write_db $::env(ODB_OUT)
    exit 0
}

if {$setup < 0} {
    utl::report "eco: [swap_vt] cells swapped to SLVT"
    lassign [slacks "after the Vt swap"] setup hold electrical
}

if {$hold >= $hold_margin && $electrical == 0} {
    write_db $::env(ODB_OUT)
    exit 0
}

# cells and nets before the repair
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}

set fill_masters {}
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        dict set fill_masters [[$inst getMaster] getName] 1
        incr fill_count
    }
}
if {$fill_count} {
    remove_fillers
    utl::report "eco: $fill_count fill cells removed"
}

# slew and capacitance
# The router's wires can take a net over a limit that the global route's
# estimate kept it under: on run 18's routed database a 73 um scan hop from
# an SDFHx1 reached 322.7 ps at SS against 320 ps, and repair_design left
# it as it was. Each such net gets a buffer beside its driver for its loads
# more than 10 um away (all of them if none is).
global_route -start_incremental
if {$electrical} {
    set slew_cell [setting ECO_SLEW_CELL BUFx4_ASAP7_75t_L]
    if {[[ord::get_db] findMaster $slew_cell] eq "NULL"} {
        fail "no buffer $slew_cell in the database"
    }
    set nets [dict create]
    foreach check {-max_slew -max_capacitance} {
        foreach pin [limit_violators $check] {
            set net [get_nets -of_objects [get_pins $pin]]
            dict set nets [get_full_name $net] $net
        }
    }
    set far [expr {10 * [$block getDbUnitsPerMicron]}]
    set index 0
    dict for {name net} $nets {
        set driver {}
        set loads {}
        foreach pin [get_pins -of_objects $net] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm in {"" NULL}} { fail "$name has a pin outside the database" }
            lassign [[$iterm getInst] getLocation] x y
            if {[get_property $pin direction] eq "output"} {
                set driver [list $x $y]
            } else {
                lappend loads [list $pin $x $y]
            }
        }
        if {$driver eq ""} { fail "$name, over a limit, has no driver among the cells" }
        lassign $driver dx dy
        set distant [lmap load $loads {
            lassign $load pin x y
            if {abs($x - $dx) + abs($y - $dy) > $far} { set pin } else continue
        }]
        if {![llength $distant]} { set distant [lmap load $loads { lindex $load 0 }] }
        set unit [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $slew_cell -load_pins $distant \
            -location [list [expr {double($dx) / $unit}] [expr {double($dy) / $unit}]] \
            -buffer_name eco_slew_[incr index] -net_name eco_slew_net_$index
    }
    utl::report "eco: $index buffers for [dict size $nets] nets over a slew or capacitance limit"
    lassign [slacks "after the slew buffers"] setup hold electrical
}

# hold repair
# The setup margin keeps the buffers off paths that the new wires could
# take below zero.
set setup_margin [setting ECO_SETUP_MARGIN 5]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
lassign [slacks "after hold repair"] setup hold electrical

# endpoints left by repair
# repair_timing can leave a few endpoints short (RSZ-0064). Each gets BUFx2
# delay buffers at its pin, about 10 ps each at FF, up to the margin and no
# more than its setup slack takes at about 20 ps a buffer at SS. The paths
# are read in full first, since any other timing query or change leaves them
# stale.
set delay_cell [setting ECO_DELAY_CELL BUFx2_ASAP7_75t_L]
if {[[ord::get_db] findMaster $delay_cell] eq "NULL"} {
    fail "no delay cell $delay_cell in the database"
}
set short {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {[sta::sta_to_db_pin $pin] in {"" NULL}} continue
    lappend short [list [get_full_name $pin] [sta::time_sta_ui [$path slack]]]
}
set mended 0
foreach entry $short {
    lassign $entry name slack
    set setup [get_property [get_pins $name] slack_max]
    set setup [expr {$setup eq "" || $setup eq "INF" ? 1000 : $setup}]
    set count [expr {int(ceil(($hold_margin - $slack) / 10.0))}]
    set count [expr {min($count, int(($setup - $setup_margin) / 20.0))}]
    for {set i 0} {$i < $count} {incr i} {
        incr mended
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
            -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
    }
}
if {$mended} {
    utl::report "eco: $mended delay buffers at [llength $short] endpoints that repair left"
    slacks "after the delay buffers"
}

# changed cells
set changed_insts {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
        lappend changed_insts $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
        lappend changed_insts $inst
    }
}
utl::report "eco: $added cells added, $resized resized"

# legalization
# Only the new and resized cells move: the rest are locked meanwhile. Where
# they find no room, the placer runs again with every cell free, and the
# nets of each cell that it moves are routed again.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set failed [catch {detailed_placement} message]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {$failed} {
    utl::report "eco: legalization around locked cells failed ($message), every cell is free in a second run"
    detailed_placement
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        lappend changed_insts $inst
    }
}
utl::report "eco: $moved existing cells moved in legalization"

# nets to route again
# repair_timing already takes the wires off the nets that it changes.
set dirty {}
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set dirty $name $net
    }
}
set destroyed 0
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::report "eco: [dict size $dirty] nets to route again, $destroyed of them had wires"
global_route -end_incremental

# pin access
# The router holds every other net as it is and routes only these, in a
# session of its own (flow/eco_route.tcl). Its access points are computed
# here for the whole block, with the new cells in place and every net
# still a plain one: the router stops while it writes access points for
# the pins of held nets. A whole-block route in the ECO, tried on run 13's
# routed database, went over every part of the block again and had 1,195
# violations at 30% of its first pass, 35 minutes in, when it was stopped.
pin_access
set f [open $::env(ECO_ROUTE_NETS) w]
puts $f [list nets [dict keys $dirty] fill_masters [dict keys $fill_masters]]
close $f
utl::report "eco: [dict size $dirty] nets for the router, in $::env(ECO_ROUTE_NETS)"
write_db $::env(ECO_PLACED_ODB)
