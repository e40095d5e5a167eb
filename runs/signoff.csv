name,figure,value
danube_acq,bench_surface_cycles,8128
danube_acq,cell_area_um2,11360.6
danube_acq,core_area_um2,33086.4
danube_acq,die_area_um2,34710.9
danube_acq,excepted_endpoints,320
danube_acq,exceptions,20
danube_acq,hold_slack_ns,0.014278
danube_acq,max_delays_ns,1
danube_acq,period_ns,1.0016
danube_acq,power_mw,62.4998
danube_acq,setup_slack_ns,0.088843
danube_acq,synth_cells,54103
danube_acq,timed_endpoints,68812
danube_acq,wire_length_um,486352
danube_acq_metal,bench_surface_cycles,8128
danube_acq_metal,cell_area_um2,10940.7
danube_acq_metal,core_area_um2,33086.4
danube_acq_metal,die_area_um2,34710.9
danube_acq_metal,excepted_endpoints,320
danube_acq_metal,exceptions,20
danube_acq_metal,hold_slack_ns,0.015122
danube_acq_metal,max_delays_ns,1
danube_acq_metal,period_ns,1.0016
danube_acq_metal,power_mw,65.5528
danube_acq_metal,setup_slack_ns,0.087964
danube_acq_metal,synth_cells,53429
danube_acq_metal,timed_endpoints,68580
danube_acq_metal,wire_length_um,472177
