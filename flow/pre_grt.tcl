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

# Wide clock trunk
# On run 11's clock tree database, one branch net of 15 loads reached a leaf
# buffer through 59 ps of wire with a slew of 178 ps at FF, on a route that
# the balancing had not measured, and bank groups whose gates sit side by
# side ended 70 ps apart. Every core_clk net above the leaves is therefore
# routed at double width and spacing, which halves its resistance and the
# swing from one route to the next. Leaf nets keep the default rule, since
# wide wires crowd the flops' clock pins.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -spacing {*2} -width {*2}
}
set trunk [$block findNonDefaultRule clock_trunk]
set wide 0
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
    incr wide
}
utl::report "pre_grt: $wide clock nets on the rule clock_trunk"
