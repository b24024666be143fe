# Hand-off abstract and netlists of the block
# openroad -exit scripts/handoff.tcl, with FINAL_ODB and HANDOFF_DIR set

foreach name {FINAL_ODB HANDOFF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR $name is not set"
        exit 1
    }
}
set out $::env(HANDOFF_DIR)
file mkdir $out
read_db $::env(FINAL_ODB)

# abstract, with the M7 supply straps as pins
write_abstract_lef -bloat_occupied_layers $out/mvbf.lef

# netlists
# mvbf.v is for timing and simulation, so taps, fill and decaps, which have
# no function, are left out. mvbf_pg.v keeps every cell and the supplies,
# for LVS and power connectivity at the chip.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/mvbf.v
write_verilog -include_pwr_gnd $out/mvbf_pg.v
puts "handoff: wrote $out/mvbf.lef, $out/mvbf.v and $out/mvbf_pg.v"
