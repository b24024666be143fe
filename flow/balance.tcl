# Clock gate groups balanced

# The tree builder leaves the gate groups of core_clk spread by the depth of
# the small tree behind each gate: one buffer level for 20 flops, three for
# the 720 of u_cov.u_matrix_gate. Padding every group to the latest one took
# run 10's insertion to about 690 ps at SS, and every ps of unshared latency
# costs setup and hold margin through the 5% derates. The latest groups are
# therefore first moved up the tree: a group's pin (its gate's clock input,
# or for free registers the input of their leaf buffer) is joined to the net
# above the buffer that drives it, which saves that buffer's delay. Only then
# are the early groups padded with buffers up to the new latest group.
set block [ord::get_db_block]

# The groups are measured on global routes. Run 11's first tree, balanced
# on an M6 estimate to a spread of 35 ps at FF, spread over 108 ps at FF
# once globally routed, as the router took long clock nets partly on M4.
# Each change is routed incrementally before the next measurement.
set_routing_layers -signal $::env(MVBF_SIGNAL_LAYERS) -clock $::env(MVBF_CLOCK_LAYERS)
source $::env(MVBF_ROOT)/flow/pre_grt.tcl
global_route -congestion_iterations 30

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_name core_clk
# A buffer of this kind adds 22 to 26 ps at SS, so a group within half of
# that is left alone and counts never overshoot.
set step 26e-12
set tolerance 13e-12

# latest arrival of the clock at each register clock pin
proc register_arrivals {} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        set arrival ""
        while {[$paths has_next]} {
            set path [$paths next]
            if {$arrival eq "" || [$path arrival] > $arrival} { set arrival [$path arrival] }
        }
        $paths finish
        if {$arrival ne ""} { dict set found [[sta::sta_to_db_inst [$pin instance]] getName] $arrival }
    }
    return $found
}

# the pin that starts a register's group: its clock gate's clock input, or
# the input of the leaf buffer that drives a free register
proc group_pin {inst} {
    set net ""
    foreach term [$inst getITerms] {
        if {[$term isClocked] && [$term getNet] ne "NULL"} { set net [$term getNet] }
    }
    if {$net eq ""} { return "" }
    set leaf ""
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $leaf }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match "ICG*" $master]} { return [$source findITerm CLK] }
        if {![string match "BUF*" $master]} { return "" }
        if {$leaf eq ""} { set leaf [$source findITerm A] }
        set net [[$source findITerm A] getNet]
    }
}

# registers of the clock, by group
proc groups {clock_name} {
    set block [ord::get_db_block]
    set arrivals [register_arrivals]
    set members {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {![dict exists $arrivals $name]} continue
        set start [group_pin [$block findInst $name]]
        if {$start eq ""} continue
        set key "[[$start getInst] getName]/[[$start getMTerm] getName]"
        dict lappend members $key [dict get $arrivals $name]
    }
    set means {}
    dict for {key times} $members {
        dict set means $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

# the net above the buffer that drives a group pin, if that buffer is a
# tree buffer with another tree buffer above it and no more than a few loads
proc parent_net {block key} {
    lassign [split $key /] inst_name pin_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    if {![string match clkbuf_* [$source getName]]} { return "" }
    set above [[$source findITerm A] getNet]
    set upper [$above getFirstOutput]
    if {$upper eq "NULL" || ![string match clkbuf_* [[$upper getInst] getName]]} { return "" }
    if {[llength [$above getITerms]] > 16} { return "" }
    return $above
}

# A buffer left without loads goes, with its net.
proc move_pin {block key net} {
    lassign [split $key /] inst_name pin_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    if {[llength [$old getITerms]] == 1} {
        set driver [[$old getFirstOutput] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        return ""
    }
    return $old
}

# A leaf buffer of free registers can also drive clock gates, whose groups
# any delay ahead of it would move as well. Its registers then get leaf
# buffers of their own first, one a cluster, which are the groups' pins from
# there on.
proc own_leaf {block key serial span} {
    lassign [split $key /] inst_name pin_name
    set leaf [$block findInst $inst_name]
    if {![string match BUF* [[$leaf getMaster] getName]]} { return [list $key] }
    set net [[$leaf findITerm Y] getNet]
    set flops [flop_loads $net]
    if {![llength $flops] || [llength $flops] == [llength [$net getITerms]] - 1} { return [list $key] }
    set sum_x 0
    set sum_y 0
    foreach term $flops {
        lassign [[$term getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $flops]}]
    set center_y [expr {$sum_y / [llength $flops]}]
    lassign [far_clusters $flops $center_x $center_y -1 $span] clusters
    set keys {}
    set index 0
    foreach cluster $clusters {
        set name clkleaf_${serial}_[incr index]
        cluster_leaf $block $net $cluster $name
        lappend keys $name/A
    }
    return $keys
}

# one more buffer ahead of a group pin
proc add_delay {block master key serial} {
    lassign [split $key /] inst_name pin_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $master "clkdelay_$serial"]
    set out [odb::dbNet_create $block "clkdelay_net_$serial"]
    $out setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $pin connect $out
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Groups within the window of the latest move up one level a pass, while
# that still brings the latest group down.
# A pass that makes the latest group later is undone, unless it removed a
# buffer.
set window 20e-12
set best ""
set moves {}
for {set pass 1} {$pass <= 5} {incr pass} {
    estimate_parasitics -global_routing
    set means [groups $clock_name]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    utl::report [format "balance: move pass %d, latest group at %.1f ps" $pass [expr {$latest * 1e12}]]
    global_route -start_incremental
    if {$best ne "" && $latest > $best} {
        set undone 0
        foreach move $moves {
            lassign $move key old
            if {$old eq ""} continue
            move_pin $block $key $old
            incr undone
        }
        utl::report "balance: move pass [expr {$pass - 1}] undone on $undone group pins"
        global_route -end_incremental
        break
    }
    if {$best ne "" && $latest > $best - 5e-12} {
        global_route -end_incremental
        break
    }
    set best $latest
    set moves {}
    dict for {key mean} $means {
        if {$latest - $mean > $window} continue
        set above [parent_net $block $key]
        if {$above eq ""} continue
        lappend moves [list $key [move_pin $block $key $above]]
    }
    utl::report "balance: move pass $pass moved [llength $moves] group pins up one level"
    global_route -end_incremental
    if {![llength $moves]} break
}

# far flops
# The incremental route after the split stopped with GRT-0116 (congestion)
# in run 13's first try. These routes only measure the groups, and the
# global routing stage routes the block afresh and stops on any overflow,
# so from here on they may leave some.
source $::env(MVBF_ROOT)/flow/leaf_split.tcl
global_route -start_incremental
split_far_leaves $block $leaf_reach $leaf_span
detailed_placement
global_route -end_incremental -allow_congestion

# A group's padding buffer, if one drives its pin.
proc padding {block key} {
    lassign [split $key /] inst_name pin_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkdelay_* [[$driver getInst] getName]]} { return "" }
    return [$driver getInst]
}

proc remove_delay {block key buffer} {
    lassign [split $key /] inst_name pin_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    set net [$pin getNet]
    $pin disconnect
    $pin connect [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# Early groups are padded up to the latest group as the first pass finds
# it, and that target stays. A target taken afresh each pass from the latest
# unpadded group ratcheted up and down on run 16's first tree (412.8 to
# 436.2 and back to 383.8 ps), since incremental routes move single groups
# by tens of ps, and it left them spread over 61 ps. A group that
# overshoots by more than the tolerance loses its last buffer. Padding
# buffers are legalized and routed before each pass measures, since a chain
# that detailed placement spreads over several rows is slower than placed.
# On run 17's tree passes 4 to 8 each added and removed 3 to 10 buffers on
# the same groups, so a pass whose every change would undo one of the pass
# before stops the loop instead. An unpadded group above the target keeps
# its arrival: raising the target to it would add insertion to every other
# group, and the spread that it leaves is reported below.
set serial 0
set total 0
set last_changes {}
for {set pass 1} {$pass <= 8} {incr pass} {
    estimate_parasitics -global_routing
    set means [groups $clock_name]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    if {$pass == 1} {
        set target $latest
    }
    set unpadded_latest 0
    set unpadded_key ""
    dict for {key mean} $means {
        if {[string match clkleaf_* $key] || [padding $block $key] ne ""} continue
        if {$mean > $unpadded_latest} { set unpadded_latest $mean; set unpadded_key $key }
    }
    set bins {}
    dict for {key mean} $means {
        dict incr bins [expr {int(floor(($mean - $target) * 1e12 / 10)) * 10}]
    }
    utl::report [format "balance: latest unpadded %.1f ps at %s; groups by 10 ps from the target: %s" \
        [expr {$unpadded_latest * 1e12}] $unpadded_key [lsort -integer -stride 2 -index 0 $bins]]
    utl::report [format "balance: pass %d, %d groups from %.1f to %.1f ps, target %.1f ps" \
        $pass [dict size $means] [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {$target * 1e12}]]
    # the changes that this pass would make, +key or -key
    set changes {}
    dict for {key mean} $means {
        set short [expr {$target - $mean}]
        if {$short < -$tolerance && [padding $block $key] ne ""} { lappend changes "-$key" }
        if {$short > $tolerance} { lappend changes "+$key" }
    }
    set undoing [llength $changes]
    foreach change $changes {
        set inverse [expr {[string index $change 0] eq "+" ? "-" : "+"}][string range $change 1 end]
        if {$inverse ni $last_changes} { set undoing 0; break }
    }
    if {$undoing} {
        utl::report "balance: pass $pass would only undo changes of pass [expr {$pass - 1}] on $undoing groups; stopped"
        break
    }
    set last_changes $changes
    set added 0
    set removed 0
    global_route -start_incremental
    dict for {key mean} $means {
        set short [expr {$target - $mean}]
        if {$short < -$tolerance} {
            set buffer [padding $block $key]
            if {$buffer ne ""} {
                remove_delay $block $key $buffer
                incr removed
            }
            continue
        }
        if {$short <= $tolerance} continue
        set count [expr {max(1, int($short / $step))}]
        set keys [own_leaf $block $key [incr serial] $leaf_span]
        if {$keys ne [list $key]} {
            incr count -1
            incr added [llength $keys]
        }
        foreach key $keys {
            for {set i 0} {$i < $count} {incr i} {
                add_delay $block $delay_master $key [incr serial]
                incr added
            }
        }
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    utl::report "balance: pass $pass added $added buffers and removed $removed"
    incr total [expr {$added - $removed}]
    if {$added == 0 && $removed == 0} break
}
utl::report "balance: $total buffers in all"

# the groups as they are left
estimate_parasitics -global_routing
set means [groups $clock_name]
utl::report [format "balance: %d groups from %.1f to %.1f ps" [dict size $means] \
    [expr {[tcl::mathfunc::min {*}[dict values $means]] * 1e12}] [expr {[tcl::mathfunc::max {*}[dict values $means]] * 1e12}]]
