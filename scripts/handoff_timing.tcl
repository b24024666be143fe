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

write_timing_model -library_name mvbf_$corner -cell_name mvbf $out/mvbf_$corner.lib
puts "handoff_timing: wrote $spef and $out/mvbf_$corner.lib"
