source $::env(MVBF_ROOT)/flow/stage_slack.tcl
stage_slack post_grt
