# Silicate-MVBF constraints for the flow: the functional mode with scan_en free
set ::scan_en_free 1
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
