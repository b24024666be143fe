# Scan chains stitched by location after global placement

# Chains 0 to 6 take the core_clk flops in seven bands west to east, and
# chain 7 takes the apb_pclk flops. A chain snakes through its band in
# strips and never ends on the first stage of a synchronizer.
set block [ord::get_db_block]
set core_chains 7
set strip_height [ord::microns_to_dbu 2.7]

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

# flops of one band in strips of alternating direction
proc snake {flops strip} {
    set keyed {}
    foreach inst $flops {
        lassign [center $inst] x y
        set row [expr {$y / $strip}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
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

# Drive a scan output port from the chain's last flop instead of its tie.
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
    $bterm connect $net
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

# chains, west to east
set core_flops {}
foreach inst [dict get $flops core_clk] {
    lappend core_flops [list [lindex [center $inst] 0] $inst]
}
set core_flops [lsort -integer -index 0 $core_flops]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set band {}
    foreach item [lrange $core_flops $first $last] { lappend band [lindex $item 1] }
    lappend chains [snake $band $strip_height]
}
lappend chains [snake [dict get $flops apb_pclk] $strip_height]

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
