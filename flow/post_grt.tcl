source $::env(MVBF_ROOT)/flow/stage_slack.tcl

# Hold left by repair
# repair_timing stalls on some scan inputs between units: in run 11 and again
# in run 12 it kept u_eig bank scan inputs at their first figure for hundreds
# of iterations while it added buffers elsewhere, though the paths have
# 900 ps of setup slack. Each endpoint still under 0 ps gets BUFx2 delay
# buffers at its pin, about 10 ps each at FF, up to the margin, and no more
# than its setup slack takes at about 20 ps a buffer at SS. In run 12's
# second variant three buffers on the core reset synchronizer's first stage
# took setup to -52.7 ps.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
set short {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= 0} continue
    set setup [get_property $pin slack_max]
    set setup [expr {$setup eq "" || $setup eq "INF" ? 1e-9 : [sta::time_ui_sta $setup]}]
    lappend short [list [get_full_name $pin] [sta::time_ui_sta $slack] $setup]
}

# insert_buffer stopped in the legalizer here, so the buffers are made in
# the database, as the clock balancing makes its own, and legalized after
set added 0
if {[llength $short]} {
    global_route -start_incremental
    foreach entry $short {
        lassign $entry name slack setup
        set pin [sta::sta_to_db_pin [get_pins $name]]
        set inst [$pin getInst]
        lassign [$inst getLocation] x y
        set count [expr {int(ceil(($margin - $slack) / 10e-12))}]
        set count [expr {min($count, int($setup / 20e-12))}]
        for {set i 0} {$i < $count} {incr i} {
            set buffer [odb::dbInst_create $block $delay_master hold_mend_[incr added]]
            set net [odb::dbNet_create $block hold_mend_net_$added]
            [$buffer findITerm A] connect [$pin getNet]
            $pin disconnect
            [$buffer findITerm Y] connect $net
            $pin connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
utl::report "post_grt: [llength $short] hold endpoints under 0 ps after repair, $added delay buffers at their pins"
stage_slack post_grt
