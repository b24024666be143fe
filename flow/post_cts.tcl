# Port budgets count from the built tree, so the constraints are read again
# before timing repair.
set ::clock_tree_built 1
source $::env(MVBF_FLOW_SDC)

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
