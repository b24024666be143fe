name,figure,value
mvbf,bench_cycles_per_sample,1757
mvbf,cell_area_um2,10825
mvbf,core_area_um2,32223.9
mvbf,die_area_um2,34353.8
mvbf,excepted_endpoints,317
mvbf,exceptions,13
mvbf,hold_slack_ns,0.000476
mvbf,max_delays_ns,11
mvbf,period_ns,1
mvbf,power_mw,35.3529
mvbf,setup_slack_ns,0.018357
mvbf,synth_cells,74279
mvbf,timed_endpoints,40292
mvbf,wire_length_um,471011
