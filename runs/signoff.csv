name,figure,value
kdh,bench_cycles_per_position,289.44
kdh,cell_area_um2,21875.9
kdh,core_area_um2,117574
kdh,die_area_um2,117574
kdh,excepted_endpoints,8
kdh,exceptions,6
kdh,hold_slack_ns,0.004533
kdh,max_delays_ns,0.68
kdh,period_ns,0.68
kdh,power_mw,280.873
kdh,setup_slack_ns,0.00795
kdh,synth_cells,109462
kdh,timed_endpoints,131335
kdh,wire_length_um,1.60976e+06
kdh_eco,bench_cycles_per_position,289.44
kdh_eco,cell_area_um2,22524.7
kdh_eco,core_area_um2,117574
kdh_eco,die_area_um2,117574
kdh_eco,excepted_endpoints,8
kdh_eco,exceptions,6
kdh_eco,hold_slack_ns,0.005355
kdh_eco,max_delays_ns,0.68
kdh_eco,period_ns,0.68
kdh_eco,power_mw,281.051
kdh_eco,setup_slack_ns,0.007333
kdh_eco,synth_cells,114275
kdh_eco,timed_endpoints,131847
kdh_eco,wire_length_um,1.65943e+06
