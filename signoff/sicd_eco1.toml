# Functional ECO 1 on route 9: the skipped-window fix (design review R25),
# made on route 9's routed database from the patched RTL's synthesized netlist
include = "signoff/sicd.limits.toml"
name = "sicd-eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/sicd.v"
def = "build/eco1/run/final.def"
gds = "build/eco1/run/final.gds"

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
model = ["build/eco1/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco1/src/tb/models/fakeram7_256x32.v"]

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
committed = "views/eco1/sicd.lef"
built = "build/eco1/handoff/sicd.lef"

[[rebuilt]]
committed = "views/eco1/sicd_*.lib"
built = "build/eco1/handoff/sicd_*.lib"

[[rebuilt]]
committed = "views/eco1/sicd_*_*.sdc"
built = "build/eco1/handoff/sicd_*_*.sdc"

[[rebuilt]]
committed = "views/eco1/timing/*.rpt"
built = "build/eco1/handoff/timing/*.rpt"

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

# ECO plan (eco/README.rst, section Plan)
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_resized"
max = 200

[[goal]]
figure = "cells_moved"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 1500

# Route 9's routed database before fill. The netlist and logic change by
# design, new cells take places on the lower layers and the changed nets are
# routed again, so only ports, pins, outline, placement and the clock tree
# are kept. The removed cells of the old cones are excepted from placement.
[frozen]
start = "build/flow/run/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
