# The shapes that the ECO's routing holds (flow/hold_nets.tcl) against the
# wires they stand for.
# openroad -exit scripts/check_hold_nets.tcl, with ODB (a routed database)
# and WORK set, and optionally DEF_EDIT, a sed script that the DEF passes
# through before it is read (the bad cases in tests/cases/hold_nets_*).
# Every routed signal net must get shapes from the DEF. For every tenth net
# and every clock net, each segment and via of the database's own path
# iterator must be among them (the iterator leaves out patches, which are
# checked only by the sign-off run). Prints PASS or FAIL lines and exits 1
# on a failure.
foreach name {ODB WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL check_hold_nets: $name is not set"
        exit 1
    }
}
source [file join [file dirname [info script]] .. flow hold_nets.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]
file mkdir $::env(WORK)
set def [file join $::env(WORK) held.def]
write_def $def
if {[info exists ::env(DEF_EDIT)] && $::env(DEF_EDIT) ne ""} {
    if {[catch {exec sed -f $::env(DEF_EDIT) $def > $def.edited} message]} {
        puts "FAIL check_hold_nets: $::env(DEF_EDIT) did not apply: $message"
        exit 1
    }
    file rename -force $def.edited $def
}

set wanted [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set wanted [$net getName] $net
}
if {[catch {def_net_shapes $def $wanted} shapes]} {
    puts "FAIL check_hold_nets: the DEF could not be read: $shapes"
    exit 1
}
set failures 0
if {[dict size $shapes] != [dict size $wanted]} {
    puts "FAIL check_hold_nets: the DEF gives shapes for [dict size $shapes] of [dict size $wanted] routed nets"
    incr failures
}

set k 0
set compared 0
set segments 0
set vias 0
set missing 0
dict for {name net} $wanted {
    incr k
    if {$k % 10 != 0 && [$net getSigType] ne "CLOCK"} continue
    if {![dict exists $shapes $name]} continue
    incr compared
    set mine {}
    foreach shape [dict get $shapes $name] {
        if {[lindex $shape 0] eq "rect"} {
            lappend mine [lrange $shape 1 end]
        } else {
            lappend mine [list via [lindex $shape 2] [lindex $shape 3]]
        }
    }
    set itr [odb::dbWirePathItr]
    $itr begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set entry [list via [$point getX] [$point getY]]
                incr vias
            } else {
                set entry [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                incr segments
            }
            if {[lsearch -exact $mine $entry] < 0} {
                incr missing
                if {$missing <= 5} { puts "check_hold_nets: $name has $entry in the database, not in the DEF's shapes" }
            }
        }
    }
}
if {$missing} {
    puts "FAIL check_hold_nets: $missing segments and vias of $compared compared nets are not among the DEF's shapes"
    incr failures
}
file delete $def
if {$failures} { exit 1 }
puts "PASS check_hold_nets: [dict size $wanted] routed nets, $compared compared ($segments segments, $vias vias)"
