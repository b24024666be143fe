# Global routing resources

# The first detailed route of run 8 left 30,578 violations after its first
# pass, 70% of them on M2 (end-of-line keep-out, shorts, spacing), while M5
# to M7 carried under a tenth of the wire. M2 and M3 are therefore held back
# harder than the platform's flat 0.25, and the upper layers freed. On run
# 8's clock-tree database that cut the M2 demand of global routing by 37%
# and moved it to M4 and M5, for 1.2% more wire and still no overflow.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

# Clock trunk spacing
# On run 11's clock tree database, one branch net of 15 loads reached a leaf
# buffer through 59 ps of wire with a slew of 178 ps at FF, on a route that
# the balancing had not measured, and a fresh global route spread the
# registers over 74 ps at SS. Every core_clk net above the leaves is
# therefore routed at double spacing, which keeps its route closer to the
# one that the balancing measured: a fresh route of a tree balanced so then
# spread the registers over 50.8 ps at SS. Double width held the groups
# closer still, but ASAP7 allows only the widths of its width tables, and
# detailed routing could not clear the 198 wide nets. Leaf nets keep the
# default rule.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -spacing {*2}
}
set trunk [$block findNonDefaultRule clock_trunk]
set spaced 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set register 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {[string match *DF* [[[$term getInst] getMaster] getName]]} { set register 1; break }
    }
    if {$register} continue
    set box [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] < 10.0} continue
    $net setNonDefaultRule $trunk
    incr spaced
}
utl::report "pre_grt: $spaced clock nets on the rule clock_trunk"
