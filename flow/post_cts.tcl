# SRAMs onto the register tree

# Each SRAM clock pin joins the leaf net nearest to it whose loads are
# ungated register clock pins, so that it sees the latency of the flops that
# launch its address and capture its data.
set block [ord::get_db_block]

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
    $pin connect $best
    utl::report [format "post_cts: %s clk on %s, driver %.1f um away" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Port budgets count from the built tree, so the constraints are read again
# before the groups are balanced and timing is repaired.
set ::clock_tree_built 1
source $::env(MVBF_FLOW_SDC)
source $::env(MVBF_ROOT)/flow/balance.tcl
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
