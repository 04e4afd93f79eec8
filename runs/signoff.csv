name,figure,value
ourense_ceq,bench_chip_cycles,16
ourense_ceq,cell_area_um2,1.31902e+06
ourense_ceq,core_area_um2,8.58206e+06
ourense_ceq,die_area_um2,8.712e+06
ourense_ceq,excepted_endpoints,396
ourense_ceq,exceptions,14
ourense_ceq,hold_slack_ns,0.036939
ourense_ceq,max_delays_ns,33.68
ourense_ceq,period_ns,8.68
ourense_ceq,power_mw,189.953
ourense_ceq,setup_slack_ns,0.42078
ourense_ceq,synth_cells,81032
ourense_ceq,timed_endpoints,119577
ourense_ceq,wire_length_um,9.02366e+06
