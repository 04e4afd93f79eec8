name,figure,value
ourense_ceq,bench_chip_cycles,16
ourense_ceq,cell_area_um2,1.32941e+06
ourense_ceq,core_area_um2,8.58206e+06
ourense_ceq,die_area_um2,8.712e+06
ourense_ceq,excepted_endpoints,394
ourense_ceq,exceptions,14
ourense_ceq,hold_slack_ns,0.045865
ourense_ceq,max_delays_ns,33.68
ourense_ceq,period_ns,8.68
ourense_ceq,power_mw,190.22
ourense_ceq,setup_slack_ns,0.543186
ourense_ceq,synth_cells,81196
ourense_ceq,timed_endpoints,120506
ourense_ceq,wire_length_um,8.93961e+06
ourense_ceq_eco,bench_chip_cycles,16
ourense_ceq_eco,cell_area_um2,1.31902e+06
ourense_ceq_eco,core_area_um2,8.58206e+06
ourense_ceq_eco,die_area_um2,8.712e+06
ourense_ceq_eco,excepted_endpoints,396
ourense_ceq_eco,exceptions,14
ourense_ceq_eco,hold_slack_ns,0.036936
ourense_ceq_eco,max_delays_ns,33.68
ourense_ceq_eco,period_ns,8.68
ourense_ceq_eco,power_mw,189.956
ourense_ceq_eco,setup_slack_ns,0.418725
ourense_ceq_eco,synth_cells,81248
ourense_ceq_eco,timed_endpoints,119577
ourense_ceq_eco,wire_length_um,9.0254e+06
