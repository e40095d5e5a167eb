# Times in ps and capacitances in fF, the units of the cell libraries.

# CLOCKS
# Both clocks shift at 100 MHz, each from its own pin.
create_clock -name clk_smp -period 10000 [get_ports clk_smp]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is on: every scan flop takes SI, and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]
# The reset pins drive the logic directly, past the synchronisers.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_SMP: SAMPLE INPUT AND REPORT OUTPUT
set smp_outside [at_mean_arrival clk_smp]
set_input_delay {*}$smp_outside -min 0 [get_ports {smp_valid smp_data[*] rpt_ready}]
set_input_delay {*}$smp_outside -max 420 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$smp_outside -max 500 [get_ports rpt_ready]
set_output_delay {*}$smp_outside -min 0 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$smp_outside -max 500 [get_ports {rpt_valid rpt_data[*]}]

# CLK_REG: REGISTER PORT
set reg_outside [at_mean_arrival clk_reg]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 3600 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 3600 [get_ports {reg_ack reg_rdata[*]}]

# SCAN PORTS AND RESETS
# The tester drives the chains and the resets a fifth of the shift period after each edge, and
# samples the chains' ends as late. The last chain is the clk_reg one.
set scan_last [expr {[llength [get_ports scan_in*]] - 1}]
set smp_scan_in [get_ports rst_smp_n]
set smp_scan_out {}
for {set chain 0} {$chain < $scan_last} {incr chain} {
    lappend smp_scan_in [get_ports scan_in\[$chain\]]
    lappend smp_scan_out [get_ports scan_out\[$chain\]]
}
set reg_scan_in [list [get_ports rst_reg_n] [get_ports scan_in\[$scan_last\]]]
set_input_delay {*}$smp_outside -min 0 $smp_scan_in
set_input_delay {*}$smp_outside -max 2000 $smp_scan_in
set_output_delay {*}$smp_outside -min 0 $smp_scan_out
set_output_delay {*}$smp_outside -max 2000 $smp_scan_out
set_input_delay {*}$reg_outside -min 0 $reg_scan_in
set_input_delay {*}$reg_outside -max 2000 $reg_scan_in
set_output_delay {*}$reg_outside -min 0 [get_ports scan_out\[$scan_last\]]
set_output_delay {*}$reg_outside -max 2000 [get_ports scan_out\[$scan_last\]]

# CROSSINGS
# The two clocks are asynchronous here too. Each crossing is bounded to 1000 ps, the specification's limit and
# within one clk_smp period, counted from the source register's pin. It has no hold check, since the
# receiving side samples it at any phase.
set sync_first_d [get_pins {*u_sync*.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -to $sync_first_d
set_false_path -hold -to $sync_first_d

# Held request data from the port, read by the register file once the request has been synchronised.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_regport.held_*}] -to [get_clocks clk_smp]
set_false_path -hold -from [get_cells {u_regport.held_*}] -to [get_clocks clk_smp]

# Held read data from the register file, captured by the port once the acknowledge has been synchronised.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_regs.held_*}] -to [get_clocks clk_reg]
set_false_path -hold -from [get_cells {u_regs.held_*}] -to [get_clocks clk_reg]
