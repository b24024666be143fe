# Silicate-MVBF constraints for the flow: the functional mode with scan_en free
set ::scan_en_free 1
set ::reset_hold_timed 1
source $::env(MVBF_FUNC_SDC)

# test enable
# scan_en is held at 0 in functional operation and switches only in shift,
# whose tester clock is 10 ns, so its setup gets ten core periods here and
# its hold stays on the launch edge. Sign-off times it by case analysis
# (func) and by the shift constraints.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

# scan_en also reaches the APB registers, where the crossing bound of one
# core period would apply from its core_clk input delay. In shift both
# domains run on the 10 ns tester clock, so it gets that period here.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks apb_pclk]

# resets in shift
# Shift drives both resets like any other input, at the mean clock arrival
# and with hold timed into the first stage of each synchronizer (run 10 missed
# it by 45.9 ps at SS). Hold repair works on these constraints only, so the
# resets carry the shift mode's hold check here as well. The reference pin
# moves their setup start to the mean arrival too, which only tightens the
# flow's bound on the reset wires.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 [get_ports apb_presetn]
