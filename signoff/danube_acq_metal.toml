include = "signoff/danube_acq_metal.limits.toml"
name = "danube_acq_metal"
design = "eco/design.json"
patience = 2

# Release 1.5: the patched copy in build/metal/src (make metal-src), the patched RTL's synthesis as the reference of
# the equivalence check, and the database of the metal-only change.
[files]
synth = "build/metal/synth/danube_acq.v"
def = "build/metal/final.def"
gds = "build/metal/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.3 gates each memory's clock by its accesses, for this bound on the workload's power.
[[goal]]
figure = "power_mw"
max = 70.0

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Scan ports in functional mode: they are held static there, but still carry the sample-side budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Shift mode: every port keeps at least the functional sample-side budgets at the 10 ns shift clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.5]

# CROSSINGS
# Scan shift only shifts the chains and is not searched for crossings, so the reset pins, which test_mode
# hands straight to each domain there, need an entry in the functional mode only.
[[crossing]]
scheme = "synchroniser"
from = ["rst_smp_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronised on both assertion and release by two plain flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.xreq", "u_regs.xack"]
reason = "request and acknowledge levels of the four-phase register-port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_*", "u_regs.held_*"]
reason = "address, write data and read data are held steady from before the request or acknowledge level rises until after it is seen to fall"

# METAL-ONLY CHANGE
# The 1.4 routed database is the start. Every cell stays where it is, fill too, and the change rewires spare cells
# below M6, so the clock trunks' layers M6 and M7 with their vias stay as well.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7"]
reason = "release 1.5 is made in metal alone on the release 1.4 layout, whose base layers are committed"
