# Power on the real-rate run, with the layout and settings of sicd.toml. Give
# -D corner=TT for the typical corner, and -D test=workload for the workload run.
include = "signoff/sicd.limits.toml"
design = "design.json"

[vars]
test = "realrate"
corner = "SS"

[files]
synth = "build/flow/synth/sicd.v"
def = "build/flow/run/final.def"
gds = "build/flow/run/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sicd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sicd_shift.sdc"]

# SRAMs, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement, so the RTL leaves scan_in unread and scan_out tied low"

[power]
workload = "+test=$test"
corner = "$corner"
