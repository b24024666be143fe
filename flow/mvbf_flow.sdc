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
# resets carry the shift mode's hold check here as well.
#
# OpenSTA keeps one input delay a port and clock edge, so the reference pin
# moves the setup start to the mean arrival too. The functional mode counts
# the core reset's 400 ps from the clock edge, under a maximum delay of
# 1000 ps that ignores clock latency, which leaves its wire about 570 ps at
# SS. Counted from the mean arrival (about 470 ps at SS on run 12's tree),
# the same 400 ps left about 90 ps, and hold and setup could not both be met
# on the synchronizer's first stage (run 12: three delay buffers there gave
# hold +9.1 ps and setup -52.7 ps). Once the tree is built, the flow
# therefore counts 100 ps from the mean arrival: wherever the mean lies
# 300 ps or more after the edge (runs 10 to 12 had 337 ps and more at FF,
# and about 470 ps and more at SS) the flow's start is no earlier than the
# functional one, and the wire keeps about 400 ps at SS. Before the tree
# both count from the edge, and the functional 400 ps stand.
# apb_presetn keeps its 5000 ps, with 10 ns to spare.
set reset_outside [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? 100 : 400}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -max $reset_outside [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 [get_ports apb_presetn]
