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
# are kept. The cells that the ECO removed or renamed are excepted below.
[frozen]
start = "build/flow/run/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Exceptions, written by make eco1-frozen from the change reports
# (154 removed, renamed or moved cells of route 9 and 22 renamed registers)
except = [
    "_054794_",
    "_054840_",
    "_054843_",
    "_054845_",
    "_054853_",
    "_054854_",
    "_054855_",
    "_055094_",
    "_055109_",
    "_055119_",
    "_055123_",
    "_055127_",
    "_055134_",
    "_056250_",
    "_056412_",
    "_058367_",
    "_060195_",
    "_060994_",
    "_069463_",
    "_069464_",
    "_069465_",
    "_069466_",
    "_069467_",
    "_069468_",
    "_069469_",
    "_069470_",
    "_069471_",
    "_069472_",
    "_069473_",
    "_085756_",
    "_085759_",
    "_085761_",
    "_085763_",
    "_085764_",
    "_085771_",
    "_085774_",
    "_085776_",
    "_085780_",
    "_085784_",
    "_085786_",
    "_086094_",
    "_086096_",
    "_086098_",
    "_086100_",
    "_086102_",
    "_086104_",
    "_086106_",
    "_086108_",
    "_086110_",
    "_086112_",
    "_086114_",
    "_086116_",
    "_086118_",
    "_086120_",
    "_086122_",
    "_086124_",
    "_086126_",
    "_086128_",
    "_086130_",
    "_086131_",
    "_086133_",
    "_086135_",
    "_086136_",
    "_086137_",
    "_086139_",
    "_086141_",
    "_086143_",
    "_086145_",
    "_086147_",
    "_086149_",
    "_086151_",
    "_086153_",
    "_086154_",
    "_086155_",
    "_086156_",
    "_086157_",
    "_086158_",
    "_086159_",
    "_086160_",
    "_086161_",
    "_086162_",
    "_086163_",
    "_086164_",
    "_086165_",
    "_086166_",
    "_086167_",
    "_086168_",
    "_086169_",
    "_086170_",
    "_086171_",
    "_086172_",
    "_086173_",
    "_086174_",
    "_086175_",
    "_086176_",
    "_086177_",
    "_086178_",
    "_086179_",
    "_086180_",
    "_086181_",
    "_086182_",
    "_086183_",
    "_086184_",
    "_086185_",
    "_086186_",
    "_086187_",
    "_086188_",
    "_086189_",
    "_086190_",
    "_086191_",
    "_086192_",
    "_086193_",
    "_086194_",
    "_086195_",
    "_086196_",
    "_086374_",
    "_086375_",
    "_086376_",
    "_086377_",
    "_086379_",
    "_086380_",
    "_086381_",
    "_086382_",
    "_086383_",
    "_086384_",
    "_086390_",
    "_086391_",
    "_086469_",
    "_086478_",
    "_086527_",
    "load_slew12461",
    "load_slew12623",
    "u_seq.list_base[0]$_DFFE_PP_",
    "u_seq.list_base[0]$_DFF_P_",
    "u_seq.list_base[10]$_DFFE_PP_",
    "u_seq.list_base[10]$_DFF_P_",
    "u_seq.list_base[1]$_DFFE_PP_",
    "u_seq.list_base[1]$_DFF_P_",
    "u_seq.list_base[2]$_DFFE_PP_",
    "u_seq.list_base[2]$_DFF_P_",
    "u_seq.list_base[3]$_DFFE_PP_",
    "u_seq.list_base[3]$_DFF_P_",
    "u_seq.list_base[4]$_DFFE_PP_",
    "u_seq.list_base[4]$_DFF_P_",
    "u_seq.list_base[5]$_DFFE_PP_",
    "u_seq.list_base[5]$_DFF_P_",
    "u_seq.list_base[6]$_DFFE_PP_",
    "u_seq.list_base[6]$_DFF_P_",
    "u_seq.list_base[7]$_DFFE_PP_",
    "u_seq.list_base[7]$_DFF_P_",
    "u_seq.list_base[8]$_DFFE_PP_",
    "u_seq.list_base[8]$_DFF_P_",
    "u_seq.list_base[9]$_DFFE_PP_",
    "u_seq.list_base[9]$_DFF_P_",
    "u_seq.win_base[0]$_DFFE_PP_",
    "u_seq.win_base[0]$_DFF_P_",
    "u_seq.win_base[10]$_DFFE_PP_",
    "u_seq.win_base[10]$_DFF_P_",
    "u_seq.win_base[1]$_DFFE_PP_",
    "u_seq.win_base[1]$_DFF_P_",
    "u_seq.win_base[2]$_DFFE_PP_",
    "u_seq.win_base[2]$_DFF_P_",
    "u_seq.win_base[3]$_DFFE_PP_",
    "u_seq.win_base[3]$_DFF_P_",
    "u_seq.win_base[4]$_DFFE_PP_",
    "u_seq.win_base[4]$_DFF_P_",
    "u_seq.win_base[5]$_DFFE_PP_",
    "u_seq.win_base[5]$_DFF_P_",
    "u_seq.win_base[6]$_DFFE_PP_",
    "u_seq.win_base[6]$_DFF_P_",
    "u_seq.win_base[7]$_DFFE_PP_",
    "u_seq.win_base[7]$_DFF_P_",
    "u_seq.win_base[8]$_DFFE_PP_",
    "u_seq.win_base[8]$_DFF_P_",
    "u_seq.win_base[9]$_DFFE_PP_",
    "u_seq.win_base[9]$_DFF_P_",
]
reason = "the cells of the old cones lose their last load and are removed, the registers that the patch gives an enable are renamed as synthesis names them, and a resized cell may move"
# End of the exceptions
