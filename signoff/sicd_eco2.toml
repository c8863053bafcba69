# Metal-only ECO 2 on the base layout (route 11): the patched RTL's changed
# cones on free spare cells of its final database, fill included
include = "signoff/sicd.limits.toml"
name = "sicd-eco2"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/sicd.v"
def = "build/eco2/run/final.def"
gds = "build/eco2/run/final.gds"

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
model = ["build/eco2/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco2/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco2/src/tb/models/fakeram7_256x32.v"]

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

# A metal-only change: no cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The cone step's estimate of the nets routed again (nets_estimate in
# build/eco2/run/eco2_cones.summary)
# nets_rerouted goal, written by make eco2-cones
[[goal]]
figure = "nets_rerouted"
max = 61
# end of the nets_rerouted goal

# The base layout's final database. Cells, fill, pins and ports stay, and of the
# wires only the supply layers above the signals (M8, M9 and their vias V7
# and V8) are held, since the signal layers M2 to M7 and their vias change
# by design. The clock tree is not kept, because the new state bit takes a
# spare flop onto the clock leaf of the flops beside it, which adds a sink to
# that leaf.
[frozen]
start = "build/flow/run/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9", "V7", "V8"]
