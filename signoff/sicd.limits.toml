# Huesca-SICD limits from the specification

kind = "block"
kit = "asap7"

# Twice the planned 50,000 cells, as a ceiling on synthesis
cells = 100000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, supplies up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis (estimates)
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5

# Compute clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Channelizer side, abutting
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Decoder side, across the die
[[timing.port]]
name = ["soft_*", "renc_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["soft_*", "renc_*"]
load_ff = 6.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# Throughput, from the workload's FIGURE lines
[[goal]]
figure = "bench_burst_cycles"
max = 5000

[[goal]]
figure = "bench_window_cycles"
max = 364000

# Outline, fixed at the release 1.1 RTL freeze: die 240.192 x 160.110 um,
# aspect 1.5:1, 56% utilization of its core
[[goal]]
figure = "die_area_um2"
max = 38458
