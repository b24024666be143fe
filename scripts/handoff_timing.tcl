# Hand-off timing views of one corner: its SPEF and the Liberty model of the block
# openroad -exit scripts/handoff_timing.tcl, with FINAL_ODB, CORNER, LIBS, SDC, HANDOFF_DIR and PLATFORM_DIR set

foreach name {FINAL_ODB CORNER LIBS SDC HANDOFF_DIR PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

# Only this corner's libraries are loaded. With a second corner in the
# session, write_timing_model gives every view the slow clock-to-output.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set spef $out/mvbf_$corner.spef
if {$routed} {
    # ASAP7 has one set of extraction rules, so both corners' SPEF are alike.
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"} {
    # placed database, for trying the scripts before routing
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
} else {
    puts "ERROR $::env(FINAL_ODB) has no routed net"
    exit 1
}

# constraints of the mode, without port drivers
# write_timing_model would add the clock port's driving cell to every arc,
# so set_driving_cell is skipped while the SDC is read.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set model $out/mvbf_$corner.lib
file delete $model
write_timing_model -library_name mvbf_$corner -cell_name mvbf $model.raw

# OCV on the model's checks
# write_timing_model leaves the SDC's timing derates out, so its setup and
# hold arcs are the block's underated requirements. Each is moved by the
# derated minus the underated requirement at its port, both timed here.
# Clock-to-output arcs stay as written, because the chip derates them as it
# derates any cell delay.
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clocks [get_full_name $source] [get_name $clock] }
}

# the model as lines and timing groups, {pin block} for each check arc
set file [open $model.raw]
set pieces {}
set group {}
set pin ""
foreach line [split [read $file] "\n"] {
    if {![llength $group]} {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set group [list $line]
            set depth 1
        } else {
            lappend pieces [list {} $line]
        }
        continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue
    lappend pieces [list $pin [join $group "\n"]]
    set group {}
}
close $file
if {[llength $group]} {
    puts "ERROR $model.raw ends inside a timing group"
    exit 1
}
set checks {}
foreach piece $pieces {
    lassign $piece pin block
    if {[regexp {timing_type\s*:\s*(setup|hold|recovery|removal)_} $block -> check]} {
        regexp {related_pin\s*:\s*"([^"]+)"} $block -> related
        dict set checks $pin [list [dict get $clocks $related] $check] 1
    }
}

# worst requirement at each port, by capture clock and check, in ps
proc port_requirements {checks} {
    set found {}
    dict for {port kinds} $checks {
        foreach end [find_timing_paths -from [get_ports $port] -path_delay min_max -group_path_count 1] {
            if {[$end target_clk] eq "NULL"} continue
            set key [list [get_name [$end target_clk]] [$end check_role]]
            if {![dict exists $kinds $key]} continue
            set start [get_property [lindex [get_property $end points] 0] arrival]
            set through [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
            set required [sta::time_sta_ui [$end data_required_time]]
            set value [expr {[lindex $key 1] in {hold removal} ? $required - $through : $through - $required}]
            if {![dict exists $found $port $key] || $value > [dict get $found $port $key]} {
                dict set found $port $key $value
            }
        }
    }
    return $found
}
set derated [port_requirements $checks]
unset_timing_derate
set underated [port_requirements $checks]

# each check arc's tables moved by its port's shift
set lines {}
set moved {}
foreach piece $pieces {
    lassign $piece pin block
    if {![regexp {timing_type\s*:\s*(setup|hold|recovery|removal)_} $block -> check]} {
        lappend lines $block
        continue
    }
    regexp {related_pin\s*:\s*"([^"]+)"} $block -> related
    set key [list [dict get $clocks $related] $check]
    if {![dict exists $derated $pin $key] || ![dict exists $underated $pin $key]} {
        puts "ERROR no $check path from $pin to [lindex $key 0] for the model's arc"
        exit 1
    }
    set shift [expr {[dict get $derated $pin $key] - [dict get $underated $pin $key]}]
    dict lappend moved $check $shift
    set result ""
    while {[regexp -indices {values\s*\(([^)]*)\)} $block -> inner]} {
        lassign $inner first last
        set parts [split [string range $block $first $last] "\""]
        for {set i 1} {$i < [llength $parts]} {incr i 2} {
            lset parts $i [join [lmap value [split [lindex $parts $i] ,] {
                format %.5f [expr {[string trim $value] + $shift}]
            }] ,]
        }
        append result [string range $block 0 [expr {$first - 1}]] [join $parts "\""] ")"
        set block [string range $block [expr {$last + 2}] end]
    }
    lappend lines "$result$block"
}
set file [open $model w]
puts $file "/* Generated by scripts/handoff_timing.tcl: write_timing_model of the routed block,"
puts $file "   with its setup and hold arcs moved by the SDC's timing derates. */"
puts -nonewline $file [join $lines "\n"]
close $file
file delete $model.raw
dict for {check shifts} $moved {
    puts [format "handoff_timing: %d %s arcs moved by %.1f to %.1f ps for the derates" [llength $shifts] $check \
        [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
}
puts "handoff_timing: wrote $spef and $model"
