# Scan chains stitched by location after global placement

# Chains 0 to 6 take the core_clk flops in seven horizontal bands, south to
# north, and chain 7 takes the apb_pclk flops. Every scan port is on the west
# edge, and the func mode gives scan_out the same 400 ps as any other port, so
# each chain runs east along the north half of its band and back west along
# the south half, and ends near its pin. No chain ends on the first stage of
# a synchronizer.
#
# Inside a half band the flops of one clock gate follow each other, groups in
# the order of their centres, each snaking through columns. Flops behind one
# gate share their clock path down to the gate's own small tree, so a shift
# path between them needs no hold buffer. Stitched by location alone, the
# first tree needed 3,334 shift paths with hold buffers, about 9,000 in all.
# Large clock gates are split by location first (flow/gate_split.tcl), so
# that the chain groups below are those of the copies.
source $::env(MVBF_ROOT)/flow/gate_split.tcl

set block [ord::get_db_block]
set core_chains 7
set column_width [ord::microns_to_dbu 3.0]

# clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc first_stage {inst} {
    regexp {\.(stage1(\\?\[\d+\\?\])?|stage\\?\[0\\?\])(\$_\w+)?$} [$inst getName]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the net on a flop's clock pin, which names its clock gate group
proc group {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    return [$net getName]
}

# Flops of one half band, group by group from west to east or back, each
# group in columns, alternating south and north inside each column.
proc snake {flops column westward} {
    set members {}
    foreach inst $flops { dict lappend members [group $inst] $inst }
    set groups {}
    dict for {name insts} $members {
        set sum 0
        foreach inst $insts { incr sum [lindex [center $inst] 0] }
        set middle [expr {$sum / [llength $insts]}]
        if {$westward} { set middle [expr {-$middle}] }
        lappend groups [list $middle $insts]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $groups] {
        set keyed {}
        foreach inst [lindex $entry 1] {
            lassign [center $inst] x y
            set index [expr {$x / $column}]
            if {$westward} { set index [expr {-$index}] }
            lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [lindex $item 2]
        }
    }
    return $ordered
}

# a band out along its north half and back along its south half
proc loop {flops column} {
    set keyed {}
    foreach inst $flops { lappend keyed [list [lindex [center $inst] 1] $inst] }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set south {}
    set north {}
    foreach item [lrange $keyed 0 [expr {$half - 1}]] { lappend south [lindex $item 1] }
    foreach item [lrange $keyed $half end] { lappend north [lindex $item 1] }
    concat [snake $north $column 0] [snake $south $column 1]
}

# The net that a port reaches inside, past the buffer that the flow put there.
proc inner_net {bterm} {
    set net [$bterm getNet]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [$term isInputSignal]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# Drive a scan output port from the chain's last flop instead of its tie,
# through the port's buffer. A port that the flow left without one, since a
# tie drove it, gets a buffer at its pin, so that every port meets a buffer
# before logic (sign-off's port_buffers item; in run 9 all 8 scan_out ports
# were driven straight from their last flop).
proc drive_output {bterm net} {
    set port_net [$bterm getNet]
    foreach term [$port_net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            set input [$inst findITerm A]
            set tie_net [$input getNet]
            $input disconnect
            $input connect $net
            return $tie_net
        }
    }
    set block [ord::get_db_block]
    set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set out [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $bterm connect $out
    # at the pin, moved inside the core, for detailed placement to legalize
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::report "scan_stitch: [$bterm getName] driven through $name"
    return $port_net
}

# domains
set flops {core_clk {} apb_pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
        utl::error FLW 905 "scan_stitch.tcl: [$inst getName] is clocked from '$port'"
    }
    dict lappend flops $port $inst
}

# chains, south to north
set core_flops {}
foreach inst [dict get $flops core_clk] {
    lappend core_flops [list [lindex [center $inst] 1] $inst]
}
set core_flops [lsort -integer -index 0 $core_flops]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set band {}
    foreach item [lrange $core_flops $first $last] { lappend band [lindex $item 1] }
    lappend chains [loop $band $column_width]
}
lappend chains [loop [dict get $flops apb_pclk] $column_width]

# stitching
set dead_nets {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    if {[llength $order] < 2} {
        utl::error FLW 906 "scan_stitch.tcl: chain $chain has [llength $order] flops"
    }
    # A synchronizer's first stage must not end the chain: move it one place up.
    set end [expr {[llength $order] - 1}]
    while {[first_stage [lindex $order $end]]} { incr end -1 }
    if {$end != [llength $order] - 1} {
        set tail [lindex $order $end]
        set order [lreplace $order $end $end]
        lappend order $tail
    }

    set net [inner_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    lappend dead_nets [drive_output [$block findBTerm "scan_out\[$chain\]"] $net]
    utl::report "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# ties that drove the scan outputs before
foreach net [lsort -unique $dead_nets] {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { incr loads } else { lappend drivers [$term getInst] }
    }
    if {$loads == 0} {
        foreach inst $drivers { odb::dbInst_destroy $inst }
        odb::dbNet_destroy $net
    }
}

# buffers from timing-driven placement and the rewired ties join the supplies
global_connect
