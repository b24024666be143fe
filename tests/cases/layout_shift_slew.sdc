# Bad constraints: the shift mode with a clock slew limit that no tree meets
source flow/mvbf_shift.sdc

# clock slew
# 10 ps lies below the output slew of the strongest clock buffer.
set_max_transition 10 -clock_path [all_clocks]
