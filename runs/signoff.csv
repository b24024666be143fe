name,figure,value
mvbf,bench_cycles_per_sample,1757
mvbf,cell_area_um2,11118.8
mvbf,core_area_um2,32223.9
mvbf,die_area_um2,34353.8
mvbf,excepted_endpoints,644
mvbf,exceptions,13
mvbf,hold_slack_ns,0.001284
mvbf,max_delays_ns,11
mvbf,period_ns,1
mvbf,power_mw,36.8138
mvbf,setup_slack_ns,0.010283
mvbf,synth_cells,74279
mvbf,timed_endpoints,40793
mvbf,wire_length_um,471984
