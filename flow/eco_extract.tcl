# Extraction of the routed block for the timing ECO
# openroad -exit flow/eco_extract.tcl, with ODB_IN, SPEF_OUT and PLATFORM_DIR set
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
read_db $::env(ODB_IN)
# ASAP7 has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
