# Iksano-ROI sign-off configuration
include = "signoff/iksano_roi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iksano_roi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iksano_roi_shift.sdc"]

# SRAM simulation models, reporting their accesses to the bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]
