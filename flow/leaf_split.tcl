# Far sinks off the clock leaves

# Some leaf buffers of core_clk reach flops far from them: a leaf of the
# u_cov.u_vector_gate tree drove five flops 75 um away (run 10: 67.6 ps of
# clock slew at TT against 60 ps), and the own leaf that balance.tcl gives
# the free flops of a shared leaf spans whatever that leaf spanned (130 um
# in run 12's second variant, 71.9 ps at TT on placement parasitics). Where a
# leaf buffer has a load farther than the reach below, its loads are grouped
# into clusters of at most the span below, and every cluster but the one
# nearest to the buffer gets a buffer of its own beside it, driven from the
# net that drives the leaf buffer. The flops keep their number of buffer
# levels, so their arrival moves only by the wire they no longer share.
set block [ord::get_db_block]
set leaf_reach [ord::microns_to_dbu 35]
set cluster_span [ord::microns_to_dbu 30]
set small_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set large_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

set far_leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    lassign [$buffer getLocation] bx by
    set far 0
    set sinks 1
    set clocked 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        if {[$term isClocked]} {
            incr clocked
        } elseif {![string match clkload* [[$term getInst] getName]]} {
            set sinks 0
        }
        lassign [[$term getInst] getLocation] x y
        if {abs($x - $bx) + abs($y - $by) > $leaf_reach} { set far 1 }
    }
    if {$far && $sinks && $clocked > 1} { lappend far_leaves $net }
}

set split_serial 0
set split_loads 0
foreach net $far_leaves {
    set buffer [[$net getFirstOutput] getInst]
    lassign [$buffer getLocation] bx by
    set input [[$buffer findITerm A] getNet]

    # clusters along x, each within the span in x plus y
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [[$term getInst] getLocation] x y
        lappend loads [list $x $y $term]
    }
    set clusters {}
    set current {}
    foreach load [lsort -integer -index 0 $loads] {
        lassign $load x y
        if {[llength $current]} {
            set xs [lmap item [concat $current [list $load]] {lindex $item 0}]
            set ys [lmap item [concat $current [list $load]] {lindex $item 1}]
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$span > $cluster_span} {
                lappend clusters $current
                set current {}
            }
        }
        lappend current $load
    }
    lappend clusters $current

    # the cluster nearest to the leaf buffer stays on it
    set ranked {}
    foreach cluster $clusters {
        set cx [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / [llength $cluster]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
        lappend ranked [list [expr {abs($cx - $bx) + abs($cy - $by)}] $cx $cy $cluster]
    }
    set ranked [lsort -integer -index 0 $ranked]
    foreach entry [lrange $ranked 1 end] {
        lassign $entry distance cx cy cluster
        set master [expr {[llength $cluster] > 8 ? $large_master : $small_master}]
        set leaf [odb::dbInst_create $block $master "clksplit_[incr split_serial]"]
        set out [odb::dbNet_create $block "clksplit_net_$split_serial"]
        $out setSigType CLOCK
        [$leaf findITerm A] connect $input
        [$leaf findITerm Y] connect $out
        foreach load $cluster {
            set term [lindex $load 2]
            $term disconnect
            $term connect $out
            incr split_loads
        }
        $leaf setLocation [expr {int($cx)}] [expr {int($cy)}]
        $leaf setPlacementStatus PLACED
    }
    if {[llength $clusters] > 1} {
        utl::report [format "leaf_split: %s from %s, %d loads in %d clusters" [$net getName] \
            [$buffer getName] [llength $loads] [llength $clusters]]
    }
}
utl::report "leaf_split: [llength $far_leaves] leaves with loads beyond 35 um, $split_serial buffers for $split_loads loads"
