# Routing of the timing ECO (second session of the ECO stage)
# openroad -threads N -exit flow/eco_route.tcl, with ECO_PLACED_ODB,
# ECO_ROUTE_NETS (both from flow/eco.tcl) and ODB_OUT set, and optionally
# ECO_ROUTE_PASSES and ECO_DRC_REPORT.
#
# Every routed net but the ones to route is held as special wires of the
# same shapes (flow/hold_nets.tcl), so the router sees the whole block and
# changes only the new and changed nets. It reuses the access points that
# flow/eco.tcl computed. The held nets get their own wires back afterwards,
# and the fill cells that flow/eco.tcl removed are placed again.

foreach name {ECO_PLACED_ODB ECO_ROUTE_NETS ODB_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 1
    }
}
source [file join [file dirname [info script]] hold_nets.tcl]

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

set def [file rootname $::env(ODB_OUT)]_eco_held.def
write_def $def
set held [hold_nets $def $free]
file delete $def

set drc_report [setting ECO_DRC_REPORT [file rootname $::env(ODB_OUT)]_eco_drc.rpt]
set passes [setting ECO_ROUTE_PASSES 20]
set failed [catch {detailed_route -no_pin_access -output_drc $drc_report -droute_end_iter $passes -verbose 1} message]
set violations [expr {$failed ? -1 : [detailed_route_num_drvs]}]
set changed [release_nets $held]
if {$failed} { fail "detailed routing stopped: $message" }
utl::report "eco_route: detailed routing left $violations violations"
if {$violations} { fail "the router left violations (see $drc_report)" }
if {$changed} { fail "$changed held nets came back with another wire" }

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
