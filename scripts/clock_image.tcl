# Clock tree picture: tree buffers, clock gates and balancing buffers in colour
# openroad -gui scripts/clock_image.tcl under xvfb-run, with ODB and IMAGE set

read_db $::env(ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# cyan tree buffers, magenta clock gates, orange balancing buffers, red
# SRAM clock buffers
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_sram_* $name]} {
        gui::highlight_inst $name 6
    } elseif {[string match clkdelay_* $name] || [string match clkleaf_* $name] || [string match clksplit_* $name]} {
        gui::highlight_inst $name 4
    } elseif {[string match ICG* $master]} {
        gui::highlight_inst $name 3
    } elseif {[string match clkbuf_* $name] || [string match clkload* $name]} {
        gui::highlight_inst $name 2
    }
}

set die [[ord::get_db_block] getDieArea]
save_image -width 2400 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(IMAGE)
exit
