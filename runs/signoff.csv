name,figure,value
mdet,bench_cycles_per_symbol,43
mdet,cell_area_um2,797017
mdet,core_area_um2,3.10364e+06
mdet,die_area_um2,3.18114e+06
mdet,die_aspect,1.98279
mdet,excepted_endpoints,4562
mdet,exceptions,10
mdet,hold_slack_ns,0.098458
mdet,max_delays_ns,13.333
mdet,period_ns,13.333
mdet,power_mw,100.01
mdet,setup_slack_ns,0.599546
mdet,synth_cells,63884
mdet,timed_endpoints,49567
mdet,wire_length_um,3.05725e+06
mdet_e4,bench_cycles_per_symbol,32
mdet_e4,cell_area_um2,861972
mdet_e4,core_area_um2,3.10364e+06
mdet_e4,die_area_um2,3.18114e+06
mdet_e4,die_aspect,1.98279
mdet_e4,excepted_endpoints,4542
mdet_e4,exceptions,10
mdet_e4,hold_slack_ns,0.101425
mdet_e4,max_delays_ns,13.333
mdet_e4,period_ns,13.333
mdet_e4,power_mw,109.446
mdet_e4,setup_slack_ns,0.699179
mdet_e4,synth_cells,70068
mdet_e4,timed_endpoints,52417
mdet_e4,wire_length_um,3.39836e+06
mdet_m4,bench_cycles_per_symbol,43
mdet_m4,cell_area_um2,787104
mdet_m4,core_area_um2,2.60614e+06
mdet_m4,die_area_um2,2.67813e+06
mdet_m4,die_aspect,2.12556
mdet_m4,excepted_endpoints,4584
mdet_m4,exceptions,10
mdet_m4,hold_slack_ns,0.115468
mdet_m4,max_delays_ns,13.333
mdet_m4,period_ns,13.333
mdet_m4,power_mw,87.7404
mdet_m4,setup_slack_ns,0.626128
mdet_m4,synth_cells,63216
mdet_m4,timed_endpoints,48737
mdet_m4,wire_length_um,2.89009e+06
