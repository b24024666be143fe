# Placement picture with the registers of each unit in colour
# openroad -gui scripts/layout_image.tcl under xvfb-run, with ODB and IMAGE set

read_db $::env(ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight groups 0 to 7, in the GUI's colours: green, yellow, cyan,
# magenta, orange, blue, red and light green. Gates that synthesis renamed
# stay grey.
set units {
    0 {^u_ring\.}
    1 {^u_cov\.}
    2 {^u_eig\.g_bank\\?\[[0246]}
    3 {^u_eig\.g_bank\\?\[[1357]}
    4 {^u_eig\.u_pivot\.}
    5 {^u_eig\.g_lane}
    6 {^u_wgt\.}
    7 {^u_ctl\.}
}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach {group pattern} $units {
        if {[regexp $pattern $name]} {
            gui::highlight_inst $name $group
            break
        }
    }
}

set die [[ord::get_db_block] getDieArea]
save_image -width 2400 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(IMAGE)
exit
