run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
first_synthesis,synthesis,-105.9,,,,,14942.6,57119,LANES=12; estimate misses 1001.6 ps by 73 ps; ideal clocks and fan-out wires
first_placement,placement,-96.9,-4571.1,-2.9,,,16810,,no setup repair after placement; 72 of 77 failing ends at u_power.write_data
first_placement_repair,placement,-6.1,-6.1,-5.6,,,,,setup repair added after placement
first_placement_outline,placement,-32.3,-160.7,-3.5,0,,16834,60143,tap estimate corrected: utilization 0.4800; netlist of 57009 cells; 4190 taps and 10 macros beside the cells
placement_rtl_update,placement,14.1,0.0,-3.4,0,,16828,60037,netlist of 56938 cells after RTL updates; die 231.552 x 155.790 um; utilization 0.4801; shift met
placement_rtl_power,placement,-68.9,-4926.7,-4.7,,,,,RTL with more power and CFAR registers (57703 cells); one setup repair; legalization moved a cell 96.9 um
placement_second_repair,placement,20.5,0.0,-4.7,0,,17027,61130,setup repaired again after legalization; 17725 flops in chains of 1034-1035 and 131
lanes_10,placement,22.5,0.0,-2.9,0,,16199,61033,LANES=10 chosen: 54085 cells at synthesis, 57153 placed without 3870 taps; 16476+131 flops in 17 chains of 969-970 and one of 131; die 227.136 x 152.820 um; utilization 0.4800; shift met
