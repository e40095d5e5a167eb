kind = "block"
kit = "asap7"
cells = 100000                      # ceiling at twice the planned 50,000 placed cells; the metal-only change adds no cell

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 1.0                  # crossings and asynchronous inputs, one clk_smp period

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 1.0016
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 8.0128
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeram_256x128 = 5.0

[[goal]]
figure = "bench_surface_cycles"     # FIGURE surface_cycles from the sustained workload
max = 8128

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 227.136 x 152.820 um, 48% starting utilization at 1.5:1
max = 34711
