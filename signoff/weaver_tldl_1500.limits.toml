# Weaver-TLDL sign-off limits of the 1.5 GHz speed grade, from the specification:
# the released block's limits with core_clk at 1.5 GHz and its setup
# uncertainty at 3% of that period; every other clock, port budget, corner,
# layer, drop and outline limit is the released block's

kind = "block"
kit = "asap7"

# Planned size is about 80,000 placed instances. This is a ceiling at
# twice that, because synthesis settings alone move the count by half.
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.8
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeregfile_32x46 = 1.8
macro_mw.fakeram_256x64 = 1.8

# Corners
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.010, 0.0200]

[[timing.clock]]
name = "phy_rx_clk"
modes = ["func"]
period_ns = 1.2412
uncertainty_ns = [0.010, 0.0373]

[[timing.clock]]
name = "phy_tx_clk"
modes = ["func"]
period_ns = 1.2412
uncertainty_ns = [0.010, 0.0373]

[[timing.clock]]
name = "afu_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# PHY receive lanes, timed at the clock pin
[[timing.port]]
name = "phy_rx_lane_*"
modes = ["func"]
input_ns = [0.060, 0.500]
against = "pin"

# PHY transmit lanes, timed at the clock pin
[[timing.port]]
name = "phy_tx_lane_*"
modes = ["func"]
output_ns = [-0.060, 0.560]
against = "pin"

# AFU
[[timing.port]]
name = "afu_rx_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "afu_tx_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Configuration port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Sustained workload: control and data flits each way at the PHY pins,
# idle, init and replayed flits left out. The link carries at most 25.0
# GB/s after the gearbox's empty cycle, so this is 98% of it.
[[goal]]
figure = "bench_tx_gbytes_per_s"
min = 24.5

[[goal]]
figure = "bench_rx_gbytes_per_s"
min = 24.5

# Outline, fixed at RTL freeze: the frozen netlist after the scan swap and
# its 26 macros at 63% utilization in a 1.5:1 core, with the 2.16 um core
# margin, make a die of 31,135 um2. The goal holds the die within 2% of it.
[[goal]]
figure = "die_area_um2"
min = 30500
max = 31750
