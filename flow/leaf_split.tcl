# Far flops off the clock leaves

# Some leaf buffers of core_clk reach flops far from them: a leaf of the
# u_cov.u_vector_gate tree drove five flops 75 um away (run 10: 67.6 ps of
# clock slew at TT against 60 ps). balance.tcl sources this file ahead of
# its padding, so that each new leaf is balanced like any other, and its own
# leaves for the free flops of a shared leaf use the same clusters. Only flop
# clock pins move: a clock gate keeps its place on the tree.
set leaf_reach [ord::microns_to_dbu 35]
set leaf_span [ord::microns_to_dbu 25]

# Clusters of flops, each seeded at the flop farthest from the anchor while
# that lies beyond the reach, and holding the flops within the span of its
# seed. The flops left over are within the reach.
proc far_clusters {terms anchor_x anchor_y reach span} {
    set left {}
    foreach term $terms {
        lassign [[$term getInst] getLocation] x y
        lappend left [list $x $y $term]
    }
    set clusters {}
    while {[llength $left]} {
        set ranked [lmap load $left {
            list [expr {abs([lindex $load 0] - $anchor_x) + abs([lindex $load 1] - $anchor_y)}] $load
        }]
        lassign [lindex [lsort -integer -decreasing -index 0 $ranked] 0] distance seed
        if {$distance <= $reach} break
        lassign $seed seed_x seed_y
        set cluster {}
        set rest {}
        foreach load $left {
            lassign $load x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $span} {
                lappend cluster $load
            } else {
                lappend rest $load
            }
        }
        lappend clusters $cluster
        set left $rest
    }
    return [list $clusters [lmap load $left {lindex $load 2}]]
}

# a leaf buffer of its own for a cluster, at its centroid
proc cluster_leaf {block input cluster name} {
    set size [expr {[llength $cluster] > 8 ? "BUFx8" : "BUFx4"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster ${size}_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
        lassign $load x y term
        $term disconnect
        $term connect $net
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# flop clock pins on a net
proc flop_loads {net} {
    set flops {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || ![$term isClocked]} continue
        if {[string match *DF* [[[$term getInst] getMaster] getName]]} { lappend flops $term }
    }
    return $flops
}

# Every leaf buffer with a flop beyond the reach keeps the flops within it and
# gives each far cluster a sibling buffer on the net that drives it.
proc split_far_leaves {block reach span} {
    set far_leaves {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set flops [flop_loads $net]
        if {![llength $flops]} continue
        lassign [$buffer getLocation] buffer_x buffer_y
        lassign [far_clusters $flops $buffer_x $buffer_y $reach $span] clusters kept
        if {[llength $clusters]} { lappend far_leaves [list $net $buffer $clusters] }
    }

    set serial 0
    set moved 0
    foreach entry $far_leaves {
        lassign $entry net buffer clusters
        set input [[$buffer findITerm A] getNet]
        foreach cluster $clusters {
            cluster_leaf $block $input $cluster clksplit_[incr serial]
            incr moved [llength $cluster]
        }
        utl::report "leaf_split: [$net getName] from [$buffer getName], [llength $clusters] far clusters"
    }
    utl::report "leaf_split: [llength $far_leaves] leaves with flops beyond [ord::dbu_to_microns $reach] um, $serial buffers for $moved flops"
}
