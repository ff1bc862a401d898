name,figure,value
mdet,bench_cycles_per_symbol,43
mdet,cell_area_um2,809992
mdet,core_area_um2,3.10364e+06
mdet,die_area_um2,3.18114e+06
mdet,die_aspect,1.98279
mdet,excepted_endpoints,4566
mdet,exceptions,10
mdet,hold_slack_ns,0.099431
mdet,max_delays_ns,13.333
mdet,period_ns,13.333
mdet,power_mw,121.612
mdet,setup_slack_ns,0.526662
mdet,synth_cells,65475
mdet,timed_endpoints,48699
mdet,wire_length_um,3.0919e+06
mdet_e4,bench_cycles_per_symbol,32
mdet_e4,cell_area_um2,857587
mdet_e4,core_area_um2,3.10364e+06
mdet_e4,die_area_um2,3.18114e+06
mdet_e4,die_aspect,1.98279
mdet_e4,excepted_endpoints,4534
mdet_e4,exceptions,10
mdet_e4,hold_slack_ns,0.124565
mdet_e4,max_delays_ns,13.333
mdet_e4,period_ns,13.333
mdet_e4,power_mw,129.347
mdet_e4,setup_slack_ns,0.577174
mdet_e4,synth_cells,70506
mdet_e4,timed_endpoints,51509
mdet_e4,wire_length_um,3.23521e+06
mdet_m4,bench_cycles_per_symbol,43
mdet_m4,cell_area_um2,793117
mdet_m4,core_area_um2,2.60614e+06
mdet_m4,die_area_um2,2.67813e+06
mdet_m4,die_aspect,2.12556
mdet_m4,excepted_endpoints,4566
mdet_m4,exceptions,10
mdet_m4,hold_slack_ns,0.124871
mdet_m4,max_delays_ns,13.333
mdet_m4,period_ns,13.333
mdet_m4,power_mw,104.59
mdet_m4,setup_slack_ns,0.497467
mdet_m4,synth_cells,64755
mdet_m4,timed_endpoints,47817
mdet_m4,wire_length_um,2.9282e+06
