name,figure,value
mvbf,bench_cycles_per_sample,1757
mvbf,cell_area_um2,11661.7
mvbf,core_area_um2,32223.9
mvbf,die_area_um2,34353.8
mvbf,excepted_endpoints,317
mvbf,exceptions,14
mvbf,hold_slack_ns,-0.045881
mvbf,max_delays_ns,11
mvbf,period_ns,1
mvbf,power_mw,37.1073
mvbf,setup_slack_ns,0.005142
mvbf,synth_cells,74279
mvbf,timed_endpoints,40292
mvbf,wire_length_um,487280
