# Silicate-MVBF functional mode (times in ps, loads in fF)

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# Test mode is off in functional operation, so the reset synchronizers are
# in the path.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # Shift is off in functional operation. The flow's own SDC sets
    # scan_en_free, so that the stitched shift paths get hold repair too.
    set_case_analysis 0 [get_ports scan_en]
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
set core_outside [at_mean_arrival core_clk]

# channel input
set_input_delay {*}$core_outside -max 400 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_output_delay {*}$core_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# sample output
set_output_delay {*}$core_outside -max 380 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_input_delay {*}$core_outside -max 380 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# scan chains 0 to 6 and the test controls
set_input_delay {*}$core_outside -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# apb_pclk ports
set apb_outside [at_mean_arrival apb_pclk]

# registers
set_input_delay {*}$apb_outside -max 5000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan chain 7
set_input_delay {*}$apb_outside -max 400 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 400 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# resets
# Both resets are asynchronous at the port and reach only the first stage of
# their synchronizer in this mode. The input delay only gives the path a
# start, since OpenSTA times no path from an input without one. It counts
# from the clock edge itself, not from the mean arrival at the registers,
# because the maximum delay below ignores clock latency and would otherwise
# lose the whole insertion delay. That bound keeps the wire within one period
# of the domain's clock, so that the synchronizer keeps its settling time,
# and hold is dropped, which an asynchronous edge has no use for.
set_input_delay -clock core_clk -max 400 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_input_delay -clock apb_pclk -max 5000 [get_ports apb_presetn]
set_input_delay -clock apb_pclk -min 0 [get_ports apb_presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
if {![info exists ::reset_hold_timed] || !$::reset_hold_timed} {
    set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
}

# clock crossings
# core_clk and apb_pclk are asynchronous. Configuration and status cross as
# held snapshots behind a request and acknowledge handshake through two-stage
# synchronizers, so a crossing needs no single-cycle relation. Bound each
# crossing to one core period to keep the snapshot bits within one sampling
# edge of each other, and drop hold, which has no meaning between them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
