# Timing by unit, the exchange and the angle unit on a placed database
# openroad -exit scripts/report_place.tcl, with PLACED_ODB, SDC, LIBS, FAST_LIBS and PLATFORM_DIR set

define_corners slow fast
foreach lib $::env(LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
foreach corner {slow fast} {
    puts "== hold, $corner"
    report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1
}
report_design_area

# cells and threshold voltages, taps aside
set cells 0
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr flavors $flavor
}
puts "cells $cells"
dict for {flavor count} $flavors {
    puts [format "flavor %-3s %6d cells %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}

# worst path into each unit
set units {
    ring   {u_ring.*}
    cov    {u_cov.*}
    bank   {u_eig.g_bank*}
    pivot  {u_eig.u_pivot.*}
    lane   {u_eig.g_lane*}
    eig    {u_eig.*}
    wgt    {u_wgt.*}
    ctl    {u_ctl.*}
}
foreach {unit pattern} $units {
    set ends [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"]
    if {![llength $ends]} { puts "unit $unit: no cells"; continue }
    puts "== unit $unit"
    report_checks -to $ends -group_path_count 1 -format summary -digits 1
}

# the exchange, bank flop to bank flop
set banks [get_cells u_eig.g_bank*]
puts "\n== exchange, bank to bank"
report_checks -from $banks -to $banks -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 1

# the angle unit, register to register inside it
set angle [get_cells u_eig.u_pivot.u_angle.*]
puts "\n== angle unit, worst stage"
report_checks -from $angle -to $angle -format full_clock_expanded -fields {fanout cap slew} -digits 1

puts "\n== worst paths"
report_checks -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -group_path_count 3 -endpoint_path_count 1 -path_group core_clk -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
