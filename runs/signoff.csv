name,figure,value
mdet,bench_cycles_per_symbol,43
mdet,cell_area_um2,798563
mdet,core_area_um2,3.10364e+06
mdet,die_area_um2,3.18114e+06
mdet,die_aspect,1.98279
mdet,excepted_endpoints,4830
mdet,exceptions,10
mdet,hold_slack_ns,0.066013
mdet,max_delays_ns,13.333
mdet,period_ns,13.333
mdet,power_mw,121.835
mdet,setup_slack_ns,0.705171
mdet,synth_cells,65475
mdet,timed_endpoints,48973
mdet,wire_length_um,3.19494e+06
mdet_e4,bench_cycles_per_symbol,32
mdet_e4,cell_area_um2,853681
mdet_e4,core_area_um2,3.10364e+06
mdet_e4,die_area_um2,3.18114e+06
mdet_e4,die_aspect,1.98279
mdet_e4,excepted_endpoints,4534
mdet_e4,exceptions,10
mdet_e4,hold_slack_ns,0.09276
mdet_e4,max_delays_ns,13.333
mdet_e4,period_ns,13.333
mdet_e4,power_mw,130.367
mdet_e4,setup_slack_ns,0.715092
mdet_e4,synth_cells,70506
mdet_e4,timed_endpoints,51511
mdet_e4,wire_length_um,3.36442e+06
