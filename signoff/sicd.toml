include = "signoff/sicd.limits.toml"
design = "design.json"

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

# Reset
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and is sampled by the two flops of sync_2ff"

# Hand-off views, committed for integration and rebuilt by make handoff
[[rebuilt]]
committed = "views/route12/sicd.lef"
built = "build/handoff/sicd.lef"

[[rebuilt]]
committed = "views/route12/sicd_*.lib"
built = "build/handoff/sicd_*.lib"

[[rebuilt]]
committed = "views/route12/sicd_*_*.sdc"
built = "build/handoff/sicd_*_*.sdc"

[[rebuilt]]
committed = "views/route12/timing/*.rpt"
built = "build/handoff/timing/*.rpt"

# Activity for power and drop, from the testbench's workload run, with power
# reported at the slow corner
[power]
workload = "test=workload"
corner = "SS"

# Outline, frozen at the release 1.1 RTL freeze (die 240.192 x 160.110 um, core 236.952 x 156.870 um)
[[goal]]
figure = "die_width_um"
min = 240.19
max = 240.20

[[goal]]
figure = "die_height_um"
min = 160.10
max = 160.12

[[goal]]
figure = "core_area_um2"
min = 37170
max = 37172

# Power-up faults that the testbench must catch
[[fault]]
patch = "tests/faults/powerup_port_open.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/powerup_no_restart.patch"
fails = "bench:run/test=workload"
