# Budgets for the synthesis of the ECO logic alone. The 1.0 layout leaves about 118 ps of setup slack at the
# slot registers and the register outputs arrive after their clock-to-output delay, so the compares and the
# decode get a few hundred ps, and the joins behind the 1.0 next states one or two gates.
create_clock -name clk_smp -period 1001.6 [get_ports clk]
set_input_delay 200 -clock clk_smp [get_ports {state_n* access_* busy_n cell_word_n* rst scan_en}]
set_input_delay 0 -clock clk_smp [get_ports {*_old*}]
set_output_delay 500 -clock clk_smp [get_ports {*_next*}]
set_max_delay 580 -from [get_ports {*_old*}] -to [get_ports {*_next*}]
