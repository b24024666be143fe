# SRAM clocks off the tree

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers that they talk to. Their clock pins are taken off
# core_clk here and joined to a register leaf near each one after the tree is
# built (post_cts.tcl).
set block [ord::get_db_block]
set ::mvbf_sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 910 "pre_cts.tcl: [$inst getName] has no connected clk pin"
    }
    lappend ::mvbf_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
if {[llength $::mvbf_sram_clocks] != 4} {
    utl::error FLW 911 "pre_cts.tcl: [llength $::mvbf_sram_clocks] SRAM clock pins, not 4"
}
foreach entry $::mvbf_sram_clocks {
    utl::report "pre_cts: [lindex $entry 0] clk taken off [lindex $entry 1]"
}

# Clock wire estimate

# Run 10's extracted clock arrivals came out about 6% faster than its M5
# estimate (648.0 against 687 ps for the latest at SS), as the router put the
# longer clock wires on M6 and M7. The tree is therefore built and balanced
# on an M6 estimate.
set_wire_rc -clock -layer M6
