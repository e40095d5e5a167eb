name,figure,value
danube_acq,bench_surface_cycles,8128
danube_acq,cell_area_um2,11056
danube_acq,core_area_um2,33086.4
danube_acq,die_area_um2,34710.9
danube_acq,excepted_endpoints,320
danube_acq,exceptions,20
danube_acq,hold_slack_ns,0.010551
danube_acq,max_delays_ns,1
danube_acq,period_ns,1.0016
danube_acq,power_mw,82.4308
danube_acq,setup_slack_ns,0.079749
danube_acq,synth_cells,54075
danube_acq,timed_endpoints,68490
danube_acq,wire_length_um,484872
danube_acq_floor,bench_surface_cycles,8128
danube_acq_floor,cell_area_um2,11094.9
danube_acq_floor,core_area_um2,33086.4
danube_acq_floor,die_area_um2,34710.9
danube_acq_floor,excepted_endpoints,320
danube_acq_floor,exceptions,20
danube_acq_floor,hold_slack_ns,0.010782
danube_acq_floor,max_delays_ns,1
danube_acq_floor,period_ns,1.0016
danube_acq_floor,power_mw,82.4462
danube_acq_floor,setup_slack_ns,0.025837
danube_acq_floor,synth_cells,53077
danube_acq_floor,timed_endpoints,68556
danube_acq_floor,wire_length_um,496335
