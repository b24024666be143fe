# Global route of a placed database for its overflow and congestion map
# openroad -gui scripts/congestion.tcl under xvfb-run, with ODB, REPORT, IMAGE and PLATFORM_DIR set

read_db $::env(ODB)
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_report_file $::env(REPORT) -allow_congestion -verbose

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set die [[ord::get_db_block] getDieArea]
save_image -width 2400 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(IMAGE)
exit
