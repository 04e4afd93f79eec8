name,figure,value
ourense_ceq,bench_chip_cycles,16
ourense_ceq,cell_area_um2,1.30328e+06
ourense_ceq,core_area_um2,8.58206e+06
ourense_ceq,die_area_um2,8.712e+06
ourense_ceq,excepted_endpoints,394
ourense_ceq,exceptions,14
ourense_ceq,hold_slack_ns,0.066827
ourense_ceq,max_delays_ns,33.68
ourense_ceq,period_ns,8.68
ourense_ceq,power_mw,188.696
ourense_ceq,setup_slack_ns,0.374112
ourense_ceq,synth_cells,81440
ourense_ceq,timed_endpoints,119576
ourense_ceq,wire_length_um,8.98046e+06
