# Scan flops in place of the plain ones

# SDFHx1 has QN only, like the DFFHQN flops that synthesis maps to, so D,
# CLK and QN keep their nets and the chains come out inverting. SE joins
# scan_en, and SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(\w+)$} $name -> flavor]} continue
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        utl::error FLW 903 "scan_swap.tcl: no SDFHx1 for $name"
    }

    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    $inst rename "${inst_name}_plain"
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    odb::dbInst_destroy $inst

    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Any other register would stay out of the chains.
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
        lappend plain "[$inst getName] ($name)"
    }
}
if {[llength $plain]} {
    utl::error FLW 904 "scan_swap.tcl: registers without a scan twin: [join [lrange $plain 0 9] {, }]"
}
utl::report "scan_swap: $swapped flops swapped to SDFHx1"
