# The exchange at SS, bank by bank: slack, wire share, length and repeaters of the worst path of each move
# openroad -exit scripts/report_exchange.tcl, with ODB, SPEF, SDC and LIBS set

# the specification's exchange permutation, bank b to bank P(b)
set permutation {0 2 4 1 6 3 7 5}

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL exchange: $message"
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

foreach name {ODB SPEF SDC LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL exchange: $name is not set"
        exit 1
    }
}
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# bank registers, and where each bank sits
set registers {}
set data_pins {}
foreach cell [get_cells -quiet u_eig.g_bank* -filter "is_clock_gate == 0"] {
    set name [get_full_name $cell]
    if {![regexp {^u_eig\.g_bank\[(\d)\]\.} $name -> bank]} continue
    if {![llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} continue
    dict lappend registers $bank $cell
    dict lappend data_pins $bank {*}[get_pins -of_objects $cell -filter "name == D"]
}
if {[dict size $registers] != 8} {
    fail "found registers of [dict size $registers] banks, not 8"
    exit 1
}
foreach bank [lsort [dict keys $registers]] {
    set xs {}
    set ys {}
    foreach cell [dict get $registers $bank] {
        set box [[sta::sta_to_db_inst $cell] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    puts [format "bank %d: %d registers, centred at (%.1f, %.1f) um" $bank [llength $xs] $x $y]
}

# Late arrival of the rising clock edge at a pin, with the clocks propagated
proc rising_arrival {pin clock} {
    set found ""
    set edge_time [[sta::find_clock $clock] time rise]
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
            if {$name ne $clock} continue
            set time [expr {[$path arrival] - $edge_time}]
            if {$found eq "" || $time > $found} { set found $time }
        }
        $paths finish
    }
    return $found
}

# Bank paths run between instance pins only.
proc pin_xy {pin} {
    global dbu
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Worst path of every pair of banks. The wire share is the sum of the net
# delays along the path over its delay from the launch clock pin to the
# capture D pin. The length adds up the distance from each driver pin to
# the load pin on the path.
set rows {}
foreach from [lsort [dict keys $registers]] {
    foreach to [lsort [dict keys $registers]] {
        set ends [find_timing_paths -from [dict get $registers $from] -to [dict get $data_pins $to] \
            -path_delay max -group_path_count 1]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        set points [get_property $end points]
        set start [[lindex $points 0] pin]
        set clock_pin [get_pins -of_objects [$start instance] -filter "is_register_clock"]
        set launch [rising_arrival $clock_pin [get_name [get_property $end startpoint_clock]]]
        if {$launch eq ""} {
            fail "no clock arrival at [get_full_name $clock_pin]"
            continue
        }
        set delay [expr {[$end data_arrival_time] - $launch}]
        set wire 0.0
        set length 0.0
        set repeaters {}
        set cells {}
        set previous ""
        foreach point $points {
            set pin [$point pin]
            set arrival [$point arrival]
            if {$previous ne ""} {
                lassign $previous previous_pin previous_arrival
                if {[get_property $previous_pin direction] eq "output" && [get_property $pin direction] eq "input"} {
                    set wire [expr {$wire + $arrival - $previous_arrival}]
                    lassign [pin_xy $previous_pin] x0 y0
                    lassign [pin_xy $pin] x1 y1
                    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
                } elseif {[get_property $pin direction] eq "output"} {
                    set cell [[$pin instance] liberty_cell]
                    lappend cells "[get_full_name [$pin instance]] ([$cell name])"
                    if {[$cell is_buffer] || [$cell is_inverter]} { lappend repeaters [$cell name] }
                }
            }
            set previous [list $pin $arrival]
        }
        set move [expr {[lindex $::permutation $from] == $to}]
        set direction [expr {$from / 2 == $to / 2 ? "within pair" : ($to / 2 > $from / 2 ? "east" : "west")}]
        lappend rows [list $from $to $move $direction [$end slack] $delay $wire $length [llength $repeaters] $cells \
            [get_full_name $clock_pin] [get_full_name [[lindex $points end] pin]]]
    }
}

# one line for each pair of banks with a path
set format "%-4s %-4s %-12s %-5s %10s %10s %7s %10s %9s  %s"
puts [format $format from to direction move "slack ps" "delay ps" "wire %" "length um" repeaters "worst path"]
foreach row [lsort -real -index 4 $rows] {
    lassign $row from to move direction slack delay wire length repeaters cells start finish
    puts [format $format $from $to $direction [expr {$move ? "yes" : "no"}] [ps $slack] [ps $delay] \
        [format %.1f [expr {100.0 * $wire / $delay}]] [format %.1f $length] "$repeaters of [llength $cells]" "$start to $finish"]
    if {!$move} { fail "a path from bank $from to bank $to, which the permutation never moves" }
}
set moves [lmap row $rows { expr {[lindex $row 2] ? $row : [continue]} }]
if {[llength $moves] != 8} {
    fail "[llength $moves] of the 8 moves have a path"
}

# worst path overall and of each direction
set worst {}
foreach row $moves {
    set direction [lindex $row 3]
    if {![dict exists $worst $direction] || [lindex $row 4] < [lindex [dict get $worst $direction] 4]} {
        dict set worst $direction $row
    }
}
set overall [lindex [lsort -real -index 4 $moves] 0]
foreach {label row} [concat [list worst $overall] [concat {*}[lmap direction {east west {within pair}} {
    expr {[dict exists $worst $direction] ? [list "worst $direction" [dict get $worst $direction]] : [continue]}
}]]] {
    lassign $row from to move direction slack delay wire length repeaters cells start finish
    puts [format "exchange %s: bank %d to bank %d, slack %s ps, %s ps from the launch clock pin to the D pin, %s ps of it wire (%.1f%%), %.1f um, %d repeaters" \
        $label $from $to [ps $slack] [ps $delay] [ps $wire] [expr {100.0 * $wire / $delay}] $length $repeaters]
    puts "  from $start through [join $cells {, }] to $finish"
}
set slack_min [expr {([info exists ::env(EXCHANGE_SLACK_MIN_PS)] && $::env(EXCHANGE_SLACK_MIN_PS) ne "" ? $::env(EXCHANGE_SLACK_MIN_PS) : 0.0) * 1e-12}]
if {[lindex $overall 4] < $slack_min} {
    fail "the worst exchange path has [ps [lindex $overall 4]] ps of slack, under [ps $slack_min] ps"
}
if {$failures} {
    puts "report_exchange: $failures failures"
    exit 1
}
puts "report_exchange: passed"
