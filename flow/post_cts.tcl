# SRAMs onto the register tree

# Each SRAM clock pin takes the latency of the register leaf nearest to it,
# whose loads are ungated register clock pins, so that it sees the latency of
# the flops that launch its address and capture its data. Joined to that leaf
# itself, two SRAM pins and their wire on one leaf of run 9 gave its 15 flops
# a clock slew of 127.9 ps at TT against the 60 ps limit. So each SRAM pin
# gets a leaf buffer of its own beside it, driven from the net that drives
# the chosen leaf's buffer: one buffer level from the same branch, as for the
# flops, and no SRAM load on a register leaf.
set block [ord::get_db_block]
set sram_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# the clock port's net above a leaf, through buffers only
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set master [[$driver getInst] getMaster]
        if {![string match "BUF*" [$master getName]]} { return "" }
        set input ""
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal]} { set input $term }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
}

set sram_serial 0
foreach entry $::mvbf_sram_clocks {
    lassign $entry name root
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y

    set best ""
    set best_distance 1e12
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![string match "BUF*" [[[$driver getInst] getMaster] getName]]} continue
        set flops 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            if {[string match "*DF*" [[[$load getInst] getMaster] getName]]} { incr flops }
        }
        if {$flops == 0} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance >= $best_distance} continue
        if {[tree_root $net] ne $root} continue
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} {
        utl::error FLW 912 "post_cts.tcl: no register leaf for $name"
    }
    set branch [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_master "clkbuf_sram_[incr sram_serial]"]
    set leaf [odb::dbNet_create $block "clknet_sram_$sram_serial"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    # beside the SRAM edge nearest to its clock pin, for detailed placement
    # to legalize
    set box [$inst getBBox]
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 2000}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 1000}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 2000}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 1000}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] - bx by
    $buffer setLocation [expr {int($bx)}] [expr {int($by)}]
    $buffer setPlacementStatus PLACED
    utl::report [format "post_cts: %s clk on %s from %s, beside the leaf %s %.1f um away" \
        $name [$buffer getName] [$branch getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Port budgets count from the built tree, so the constraints are read again
# before the groups are balanced and timing is repaired.
set ::clock_tree_built 1
source $::env(MVBF_FLOW_SDC)
source $::env(MVBF_ROOT)/flow/balance.tcl
estimate_parasitics -placement
report_clock_skew
source $::env(MVBF_ROOT)/flow/stage_slack.tcl
stage_slack post_cts

# Hold is repaired here to the placement estimate. The larger margin answers
# the gap between global routing's estimate and extraction, so it applies
# at global routing only.
set ::env(HOLD_SLACK_MARGIN) $::env(MVBF_CTS_HOLD_MARGIN)
repair_timing_helper
detailed_placement
stage_slack post_cts_repair
global_connect
check_placement -verbose
