# Large clock gates split by location

# A deep tree behind a large gate sets the latest group, which every other
# group is then padded to. Every part of a gate's flops but the one nearest
# to it gets a copy of the gate (same cell, clock, enable and test enable).
# This runs at the end of global placement, ahead of the scan stitching, so
# that each copy's flops form a chain group of their own, and the placement
# stage's legalization places the copies before the tree is built. A part of
# 16 flops or fewer is not split for its span: the builder builds no tree on
# a net of one flop (CTS-0041), and the leaf split takes far flops.
set gate_split_max_flops 64
set gate_split_min_flops 16
set gate_split_max_span [ord::microns_to_dbu 60]

proc split_parts {loads max_flops min_flops max_span} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set xs_sorted [lsort -integer $xs]
    set ys_sorted [lsort -integer $ys]
    set width [expr {[lindex $xs_sorted end] - [lindex $xs_sorted 0]}]
    set height [expr {[lindex $ys_sorted end] - [lindex $ys_sorted 0]}]
    if {[llength $loads] <= $max_flops && \
            ($width + $height <= $max_span || [llength $loads] <= $min_flops)} {
        return [list $loads]
    }
    if {[llength $loads] < 2} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_parts [lrange $sorted 0 [expr {$half - 1}]] $max_flops $min_flops $max_span] \
        [split_parts [lrange $sorted $half end] $max_flops $min_flops $max_span]]
}

proc centroid {part} {
    set sum_x 0
    set sum_y 0
    foreach load $part {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
    }
    set count [llength $part]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set block [ord::get_db_block]
set split_gates 0
set split_copies 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match "ICG*" [$master getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set loads {}
    foreach term [$gated getITerms] {
        if {[$term isOutputSignal]} continue
        if {![string match "*DF*" [[[$term getInst] getMaster] getName]]} continue
        lassign [[$term getInst] getLocation] x y
        lappend loads [list $x $y $term]
    }
    if {![llength $loads]} continue
    set parts [split_parts $loads $gate_split_max_flops $gate_split_min_flops $gate_split_max_span]
    if {[llength $parts] < 2} continue
    incr split_gates
    set inputs {}
    foreach name {CLK ENA SE} {
        set net [[$gate findITerm $name] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 920 "gate_split.tcl: [$gate getName]/$name is not connected"
        }
        dict set inputs $name $net
    }
    # the gate stays with the part nearest to it
    lassign [$gate getLocation] gate_x gate_y
    set ranked [lmap part $parts {
        lassign [centroid $part] cx cy
        list [expr {abs($cx - $gate_x) + abs($cy - $gate_y)}] $part
    }]
    set ranked [lsort -integer -index 0 $ranked]
    set serial 0
    foreach entry [lrange $ranked 1 end] {
        set part [lindex $entry 1]
        incr serial
        set name "[$gate getName]_split$serial"
        set copy [odb::dbInst_create $block $master $name]
        if {$copy eq "NULL"} {
            utl::error FLW 921 "gate_split.tcl: cannot create $name"
        }
        dict for {pin net} $inputs {
            [$copy findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        if {$net eq "NULL"} {
            utl::error FLW 922 "gate_split.tcl: cannot create ${name}_gclk"
        }
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach load $part {
            set term [lindex $load 2]
            $term disconnect
            $term connect $net
        }
        lassign [centroid $part] cx cy
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        incr split_copies
    }
    utl::report [format "gate_split: %s, %d flops in %d parts" [$gate getName] [llength $loads] [llength $parts]]
}
utl::report "gate_split: $split_gates gates split, $split_copies copies added"
