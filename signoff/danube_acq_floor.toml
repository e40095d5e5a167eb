include = "signoff/danube_acq.limits.toml"
name = "danube_acq_floor"
design = "eco/design.json"
patience = 2

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]
