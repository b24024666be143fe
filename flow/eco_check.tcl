# Check of the ECO's routed nets with the router's own checker
# openroad -exit flow/eco_check.tcl, with ODB_IN, ECO_CHECK_NETS (a Tcl list
# of the routed nets) and ECO_CHECK_OUT set. Writes the other signal nets
# that share a marker with a routed net into ECO_CHECK_OUT.

foreach name {ODB_IN ECO_CHECK_NETS ECO_CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 1
    }
}
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set f [open $::env(ECO_CHECK_NETS)]
set routed [dict create]
foreach name [read $f] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the database" }
    dict set routed $name $net
}
close $f

# Each routed net is checked in a window 1 um around its guides. A marker
# closer than 0.5 um to the window's edge is left out, since there the
# checker sees cut wires; a violation of the net itself lies further in.
set margin [$block getDbUnitsPerMicron]
set scale [$block getDbUnitsPerMicron]
set report [file rootname $::env(ECO_CHECK_OUT)].rpt
set found [dict create]
set markers 0
set index 0
dict for {name net} $routed {
    set guides [$net getGuides]
    if {![llength $guides]} continue
    set x1 Inf; set y1 Inf; set x2 -Inf; set y2 -Inf
    foreach guide $guides {
        set box [$guide getBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    file delete $report
    drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
        -output_file $report -marker_name eco_check_[incr index]
    if {![file exists $report]} continue
    set f [open $report]
    set text [read $f]
    close $f
    foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        if {![regexp {srcs:([^\n]*)} $marker -> sources]} { error "a marker without sources in $report: $marker" }
        if {![regexp {bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\)} $marker -> a b c d]} {
            error "a marker without a box in $report: $marker"
        }
        set inner [expr {$margin / 2}]
        if {$a * $scale < $x1 - $inner || $b * $scale < $y1 - $inner || $c * $scale > $x2 + $inner || $d * $scale > $y2 + $inner} continue
        set names [lmap {- other} [regexp -all -inline {net:(\S+)} $sources] { set other }]
        if {[lsearch -exact $names $name] < 0} continue
        incr markers
        foreach other $names {
            if {[dict exists $routed $other]} continue
            set neighbour [$block findNet $other]
            if {$neighbour eq "NULL"} { error "$report names net $other, which is not in the database" }
            if {[$neighbour isSpecial] || [$neighbour getSigType] in {POWER GROUND}} continue
            dict set found $other 1
        }
    }
}
file delete $report
set f [open $::env(ECO_CHECK_OUT) w]
puts $f [dict keys $found]
close $f
utl::report "eco_check: [dict size $routed] routed nets checked, $markers markers on them, [dict size $found] other nets in those"
