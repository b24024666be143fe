# Bad constraints: the load of a port that the netlist does not have
# view: mvbf_func.sdc
# part: sdc:func
# expect: sdc func: queries that match nothing in the netlist: 1, get_ports apb_pready_old
s/^set_load -pin_load 10.0000 \[get_ports {apb_pready}\]$/set_load -pin_load 10.0000 [get_ports {apb_pready_old}]/
