# Extraction of the routed block for the timing ECO
# openroad -exit flow/eco_extract.tcl, with ODB_IN, SPEF_OUT and PLATFORM_DIR set,
# and SLOW_LIBS, FAST_LIBS, MVBF_FLOW_SDC and MVBF_FUNC_SDC as well for a
# timing report on the extracted wires
#
# It runs in a session of its own because extract_parasitics rewrites the
# wires of the database that it reads: written after it, ORFS's gcd test
# block kept 374 of its 5,216 routed segments, and run 9's eco stage wrote
# out 130,023 of 1,565,159. This session writes only the SPEF.

foreach name {ODB_IN SPEF_OUT PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 1
    }
}
set timing [expr {[info exists ::env(MVBF_FLOW_SDC)] && $::env(MVBF_FLOW_SDC) ne ""}]
if {$timing} {
    foreach name {SLOW_LIBS FAST_LIBS MVBF_FUNC_SDC} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "ERROR $name is not set"
            exit 1
        }
    }
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
}
read_db $::env(ODB_IN)

# ASAP7 has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
if {!$timing} {
    exit 0
}

# timing on the extracted wires
read_spef -corner slow $::env(SPEF_OUT)
read_spef -corner fast $::env(SPEF_OUT)
set ::clock_tree_built 1
source $::env(MVBF_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} name {SS FF} {
    set scene [sta::find_scene $corner]
    set counts {}
    foreach delay {max min} {
        lappend counts [llength [find_timing_paths -scenes $corner -path_delay $delay -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]]
    }
    utl::report [format "eco extracted, %s: setup %.1f ps (%d endpoints under 0), hold %.1f ps (%d under 0)" \
        $name [expr {[sta::worst_slack_scene $scene max] * 1e12}] [lindex $counts 0] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] [lindex $counts 1]]
}
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
