# Bad constraints: the functional mode with a clock slew limit that no tree meets
source $::env(MVBF_FUNC_SDC)

# clock slew
# 10 ps lies below the output slew of the strongest clock buffer.
set_max_transition 10 -clock_path [all_clocks]
