# Held nets for the ECO's routing (flow/eco_route.tcl)
# Every routed signal net but the ones to route is shown to the detailed
# router as a special net whose special wires have the same shapes as its
# wire, so that the router sees all of them and moves none. The router then
# reads only the nets to route, and their pins. The shapes are read from a
# DEF of the block, since the database's path iterator leaves out the
# patches (RECT) and its wire decoder cannot return them in Tcl.

# shapes of each net's routing in the NETS section of a DEF:
# dict net -> list of {rect layer x1 y1 x2 y2} and {via name x y}, for the
# nets in the dict $wanted that have routing there
proc def_net_shapes {def_file wanted} {
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron]) / [def_units $def_file]}]
    set f [open $def_file]
    set in_nets 0
    set statement ""
    set shapes [dict create]
    while {[gets $f line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS\s} $line]} { set in_nets 1 }
            continue
        }
        if {[regexp {^END NETS} $line]} break
        append statement " " $line
        if {![regexp {;\s*$} $line]} continue
        set tokens [regexp -all -inline {\S+} $statement]
        set statement ""
        if {[lindex $tokens 0] ne "-"} continue
        set name [lindex $tokens 1]
        if {![dict exists $wanted $name]} continue
        set route [def_route_shapes $tokens $scale]
        if {[llength $route]} { dict set shapes $name $route }
    }
    close $f
    return $shapes
}

proc def_units {def_file} {
    set f [open $def_file]
    while {[gets $f line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            close $f
            return $units
        }
    }
    close $f
    error "no UNITS in $def_file"
}

proc layer_width {layer_name rule} {
    set tech [[ord::get_db] getTech]
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "unknown layer $layer_name" }
    if {$rule ne ""} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} { return [$layer_rule getWidth] }
    }
    return [$layer getWidth]
}

# one net statement's routing as shapes
proc def_route_shapes {tokens scale} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set rule ""
    set i [lsearch -exact $tokens NONDEFAULTRULE]
    if {$i >= 0} {
        set rule [$block findNonDefaultRule [lindex $tokens [expr {$i + 1}]]]
        if {$rule eq "NULL"} { set rule [$tech findNonDefaultRule [lindex $tokens [expr {$i + 1}]]] }
        if {$rule eq "NULL"} { error "unknown rule [lindex $tokens [expr {$i + 1}]]" }
    }
    set out {}
    set n [llength $tokens]
    set i 0
    # find the routing part
    while {$i < $n} {
        set t [lindex $tokens $i]
        if {$t eq "+" && [lindex $tokens [expr {$i + 1}]] in {ROUTED FIXED COVER NOSHIELD}} {
            incr i 2
            break
        }
        incr i
    }
    if {$i >= $n} { return $out }
    set layer [lindex $tokens $i]
    incr i
    set x ""
    set y ""
    set prev {}
    while {$i < $n} {
        set t [lindex $tokens $i]
        if {$t eq ";" || $t eq "+"} break
        if {$t eq "NEW"} {
            set layer [lindex $tokens [expr {$i + 1}]]
            set prev {}
            incr i 2
            continue
        }
        if {$t in {TAPER}} { incr i; continue }
        if {$t in {TAPERRULE STYLE}} { incr i 2; continue }
        if {$t in {MASK VIRTUAL}} { error "$t in the routing of [lindex $tokens 1] is not handled" }
        if {$t eq "("} {
            # a point ( x y [ext] )
            set j [lsearch -start $i -exact $tokens ")"]
            set fields [lrange $tokens [expr {$i + 1}] [expr {$j - 1}]]
            set i [expr {$j + 1}]
            lassign $fields px py ext
            if {$px ne "*"} { set x [expr {round($px * $scale)}] }
            if {$py ne "*"} { set y [expr {round($py * $scale)}] }
            set ext [expr {$ext eq "" ? "" : round($ext * $scale)}]
            set point [list $x $y $ext]
            if {[llength $prev]} {
                lappend out [segment_rect $layer $rule $prev $point]
            }
            set prev $point
            continue
        }
        if {$t eq "RECT"} {
            # RECT ( dx1 dy1 dx2 dy2 ) from the current point
            set j [lsearch -start $i -exact $tokens ")"]
            lassign [lrange $tokens [expr {$i + 2}] [expr {$j - 1}]] a b c d
            set i [expr {$j + 1}]
            lappend out [list rect $layer [expr {$x + round($a * $scale)}] [expr {$y + round($b * $scale)}] \
                [expr {$x + round($c * $scale)}] [expr {$y + round($d * $scale)}]]
            continue
        }
        # a via at the current point; the path goes on on its other layer
        lappend out [list via $t $x $y]
        set via [$tech findVia $t]
        if {$via eq "NULL"} { set via [$block findVia $t] }
        if {$via eq "NULL"} { error "unknown via $t" }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        set prev [list $x $y ""]
        incr i
        if {[lindex $tokens $i] in {N S E W FN FS FE FW}} { error "a rotated via in [lindex $tokens 1] is not handled" }
    }
    return $out
}

proc segment_rect {layer rule from to} {
    set w [layer_width $layer $rule]
    set half [expr {$w / 2}]
    lassign $from x1 y1 e1
    lassign $to x2 y2 e2
    if {$e1 eq ""} { set e1 $half }
    if {$e2 eq ""} { set e2 $half }
    if {$y1 == $y2} {
        if {$x1 > $x2} { lassign [list $x2 $x1 $e2 $e1] x1 x2 e1 e2 }
        return [list rect $layer [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}]]
    }
    if {$x1 == $x2} {
        if {$y1 > $y2} { lassign [list $y2 $y1 $e2 $e1] y1 y2 e1 e2 }
        return [list rect $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}]]
    }
    error "diagonal segment on $layer from $from to $to"
}

# hold every routed signal net outside $free (a dict of net names)
proc hold_nets {def_file free} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set wanted [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[dict exists $free [$net getName]]} continue
        dict set wanted [$net getName] $net
    }
    set shapes [def_net_shapes $def_file $wanted]
    if {[dict size $shapes] != [dict size $wanted]} {
        error "the DEF gives shapes for [dict size $shapes] of [dict size $wanted] routed nets"
    }
    set held {}
    set boxes 0
    dict for {name net} $wanted {
        set wire [$net getWire]
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [dict get $shapes $name] {
            if {[lindex $shape 0] eq "rect"} {
                lassign $shape - layer x1 y1 x2 y2
                odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
            } else {
                lassign $shape - via_name x y
                set via [$tech findVia $via_name]
                if {$via eq "NULL"} { set via [$block findVia $via_name] }
                odb::dbSBox_create $swire $via $x $y NONE
            }
            incr boxes
        }
        set guides {}
        foreach guide [$net getGuides] {
            set rect [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        set ::held_length([$net getName]) [$wire length]
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $swire $guides]
    }
    utl::report "hold_nets: [llength $held] nets held as special wires, $boxes shapes"
    return $held
}

# Each held net gets its own wire and guides back, and the special wires go.
# Returns the number of held nets whose wire length changed meanwhile.
proc release_nets {held} {
    set changed 0
    foreach entry $held {
        lassign $entry net wire swire guides
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $connected
        }
        if {[[$net getWire] length] != $::held_length([$net getName])} { incr changed }
    }
    utl::report "hold_nets: [llength $held] nets released, $changed of them with another wire length"
    return $changed
}
