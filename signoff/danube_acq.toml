include = "signoff/danube_acq.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/flow/synth/danube_acq.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.3 gates each memory's clock by its accesses, and release 1.6 each lane quad's accumulators and drain
# registers by the cycles in which they load, for this bound on the workload's power (plan section "Release 1.6").
[[goal]]
figure = "power_mw"
max = 63.0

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
reason = "address and write data are held steady from before the request level rises until after the acknowledge level is seen to fall; read data are loaded before the acknowledge level rises and only again for the next request, and a request answered before a clk_smp reset is acknowledged again after it without a new load"

# FROZEN OUTLINE
# The block's abstract sits in the chip floorplan, so a new layout keeps the ports, pin shapes, pin order, die
# and core of release 1.1, whose placed layout make rebuilds from its commit (make release).
[frozen]
start = "build/releases/1.1/build/flow/place.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip floorplan holds the release 1.1 abstract, so the outline and the pins must not move"

# HAND-OFF VIEWS
# The abstract and the timing models committed under views/ (copied there by make views) must equal
# the ones that make handoff builds from this layout.
[[rebuilt]]
committed = "views/danube_acq.lef"
built = "build/flow/handoff/danube_acq.lef"

[[rebuilt]]
committed = "views/danube_acq_*.lib"
built = "build/flow/handoff/danube_acq_*.lib"
