# Clock gate groups balanced

# The tree builder balances the branches behind the 235 clock gates only
# coarsely: on the first tree the gate groups of core_clk arrived between 436
# and 573 ps, while each group kept within 20 ps. That spread cost over 7,000
# hold buffers on the scan paths. Each group therefore gets a chain of
# buffers ahead of its clock gate (or, for free registers, ahead of its leaf
# buffer) until its mean arrival is within a few ps of the latest group.
set block [ord::get_db_block]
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

set serial 0
for {set pass 1} {$pass <= 6} {incr pass} {
    estimate_parasitics -placement
    set means [groups $clock_name]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    utl::report [format "balance: pass %d, %d groups from %.1f to %.1f ps" $pass [dict size $means] [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
    set added 0
    dict for {key mean} $means {
        set short [expr {$latest - $mean}]
        if {$short <= $tolerance} continue
        set count [expr {max(1, int($short / $step))}]
        for {set i 0} {$i < $count} {incr i} {
            add_delay $block $delay_master $key [incr serial]
            incr added
        }
    }
    utl::report "balance: pass $pass added $added buffers"
    if {$added == 0} break
}
utl::report "balance: $serial delay buffers in all"
detailed_placement
