# Bad timing model: every negative setup arc 100 to 1000 ps lower, so it promises more slack than the block has
# view: mvbf_FF.lib
# part: liberty:FF
# expect: liberty FF: setup s_axis_tdata[255:0]: 256 of 256 bits differ from the sign-off run by more than 20.0 ps
/timing_type : setup_rising;/,/^      }$/s/values("-/values("-1/
