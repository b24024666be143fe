# Routing of the timing ECO (a session of its own for each attempt)
# openroad -threads N -exit flow/eco_route.tcl, with ECO_PLACED_ODB,
# ECO_ROUTE_NETS, ECO_RETRY_ODB, ECO_RETRY_NETS and ODB_OUT set, and
# optionally ECO_ROUTE_PASSES and ECO_DRC_REPORT.
#
# Every routed net but the ones to route is held as special wires of the
# same shapes (flow/hold_nets.tcl), so the router sees the whole block and
# changes only the new and changed nets. It reuses the access points that
# flow/eco.tcl computed. The held nets get their own wires back afterwards,
# and the fill cells that flow/eco.tcl removed are placed again. Where the
# router leaves a violation against a held net, or its checker finds one
# afterwards, the attempt writes ECO_RETRY_ODB and ECO_RETRY_NETS instead,
# with that net among the ones to route, for another attempt in a new
# session (a second detailed_route in one session stops with DRT-0053).
# It keeps its wire, so the router sees it as a plain net and mends the
# violation where it lies. Ripped up, run 18's first such net was routed
# anew beside another held net, which the checker then found in turn.

foreach name {ECO_PLACED_ODB ECO_ROUTE_NETS ECO_RETRY_ODB ECO_RETRY_NETS ODB_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 1
    }
}
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir hold_nets.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# A failed database is kept beside the output for a look, never as it.
proc fail {reason} {
    utl::report "eco_route: $reason"
    write_db [file rootname $::env(ODB_OUT)]_eco_failed.odb
    exit 1
}

read_db $::env(ECO_PLACED_ODB)
set block [ord::get_db_block]
set f [open $::env(ECO_ROUTE_NETS)]
set plan [read $f]
close $f
set free [dict create]
foreach name [dict get $plan nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "no net $name in the database" }
    dict set free $name $net
}
# held signal nets named with a net to route in a violation report, as a
# dict of name -> net
proc held_in_report {report_file free} {
    set block [ord::get_db_block]
    set f [open $report_file]
    set report [read $f]
    close $f
    set held [dict create]
    foreach {- sources} [regexp -all -line -inline {^\s*srcs:(.*)$} $report] {
        set names [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
        if {![llength [lmap name $names { if {[dict exists $free $name]} { set name } else continue }]]} continue
        foreach name $names {
            if {[dict exists $free $name]} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} { fail "$report_file names net $name, which is not in the database" }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set held $name $net
        }
    }
    return $held
}

# The router holds special wires to its spacing rules but not to the corner
# spacing rule: on run 18's routed database one new net of the ECO came
# within the M3 corner spacing of a held net, which the sign-off run's
# routing check found and the router did not. The router's own checker goes
# over the routed nets once every net is plain again (flow/eco_check.tcl).
# It runs in a session of its own, since in this one it reuses the router's
# view with the held nets and finds nothing.
proc checked_neighbours {free} {
    set block [ord::get_db_block]
    set base [file rootname $::env(ODB_OUT)]_eco_check
    write_db $base.odb
    set f [open $base.nets w]
    puts $f [dict keys $free]
    close $f
    set status [catch {exec env ODB_IN=$base.odb ECO_CHECK_NETS=$base.nets ECO_CHECK_OUT=$base.found \
        openroad -no_init -threads [ord::thread_count] -exit [file join $::flow_dir eco_check.tcl] \
        > $base.log 2>@1} message]
    if {$status} { fail "the check of the routed nets failed (see $base.log): $message" }
    set f [open $base.found]
    set names [read $f]
    close $f
    set held [dict create]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { fail "the check names net $name, which is not in the database" }
        dict set held $name $net
    }
    file delete $base.odb $base.nets $base.found
    return $held
}

# attempt
set drc_report [setting ECO_DRC_REPORT [file rootname $::env(ODB_OUT)]_eco_drc.rpt]
set passes [setting ECO_ROUTE_PASSES 20]
set def [file rootname $::env(ODB_OUT)]_eco_held.def
write_def $def
set held [hold_nets $def $free]
file delete $def
set failed [catch {detailed_route -no_pin_access -output_drc $drc_report -droute_end_iter $passes -verbose 1} message]
set violations [expr {$failed ? -1 : [detailed_route_num_drvs]}]
set changed [release_nets $held]
if {$failed} { fail "detailed routing stopped: $message" }
utl::report "eco_route: detailed routing left $violations violations"
if {$changed} { fail "$changed held nets came back with another wire" }
if {$violations} {
    set neighbours [held_in_report $drc_report $free]
    if {[dict size $neighbours] == 0} { fail "the router left violations against no held signal net (see $drc_report)" }
} else {
    set neighbours [checked_neighbours $free]
    utl::report "eco_route: the checker found [dict size $neighbours] held nets in violations around the routed nets"
}
if {[dict size $neighbours]} {
    set f [open $::env(ECO_RETRY_NETS) w]
    puts $f [list nets [concat [dict keys $free] [dict keys $neighbours]] fill_masters [dict get $plan fill_masters]]
    close $f
    utl::report "eco_route: [dict size $neighbours] held nets in the violations go to another attempt"
    write_db $::env(ECO_RETRY_ODB)
    exit 0
}

# every net to route now has a wire, unless it has fewer than two pins
set open 0
dict for {name net} $free {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} { incr open }
}
if {$open} { fail "$open nets to route have no wire" }

if {[check_antennas]} {
    fail "antenna violations after the ECO's routing"
}

set fill_masters [dict get $plan fill_masters]
if {[llength $fill_masters]} {
    filler_placement $fill_masters
}
global_connect
check_placement -verbose
utl::report "eco_route: [dict size $free] nets routed with [llength $held] nets held"
write_db $::env(ODB_OUT)
