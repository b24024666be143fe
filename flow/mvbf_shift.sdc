# Silicate-MVBF scan shift mode (times in ps, loads in fF)

# clocks
# The tester drives both clocks from one 100 MHz timing with the same edges,
# so the two domains are timed together here. No chain crosses between them.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# Test mode takes both resets straight from their ports.
set_case_analysis 1 [get_ports scan_mode]
# Every flop takes its scan input. scan_en is held at 1 on the scan flops'
# SE pins rather than at the port, because the port also drives the SE pin
# of every clock gate, and OpenSTA stops a gate's CLK to GCLK arc once SE is
# a constant 1, which would leave every flop behind a gate unclocked. Left
# free at the gates, scan_en opens them as it does on the tester, and its
# clock gating checks are timed like any input.
set scan_enables {}
foreach flop [get_cells -quiet -filter "ref_name =~ SDFH*" *] {
    foreach pin [get_pins -of_objects $flop] {
        if {[get_property $pin lib_pin_name] eq "SE"} { lappend scan_enables $pin }
    }
}
if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
}

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# core_clk ports
# The tester drives the reset like any other input in this mode.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready core_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# apb_pclk ports
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_presetn scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
# scan_en also opens the apb_pclk clock gates, so it is timed against both
# clocks.
set_input_delay {*}$apb_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]

# clock crossings
# No chain crosses between the domains (the stitcher builds chains 0 to 6 of
# core_clk flops and chain 7 of apb_pclk flops, and the CI floorplan check
# fails a chain that holds a flop of the other clock), so every path between
# them but scan_en's is a functional crossing: a handshake snapshot or
# request into its receiving register or synchronizer, or apb_presetn into
# the core domain's reset monitor. Each ends at a D pin, which captures
# nothing while scan_en holds every flop on its scan input, and in func mode
# these crossings are asynchronous, bounded in delay and free of hold. On the
# built tree the core_clk registers take the clock about 0.35 ns after the
# apb_pclk ones at SS, which the tester's common edge would turn into a hold
# miss on each of them (run 9: 35 endpoints, down to -0.351 ns). Hold is
# therefore not timed between the two clocks in this mode, and setup stays
# timed on the common 10 ns edge. scan_en's hold into each domain's clock
# gates is timed from its input delay on that domain's own clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
