# Entropy coder top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.8

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "capture", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

# Port budgets
[[timing.port]]
name = "qz*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "axis_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "me_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "reg_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x256 = 4.0

# Outline of four release 1.1 partitions in a row with the south strip (732.48 x 222.34 um), within 3%
[[goal]]
figure = "die_area_um2"
min = 158000
max = 167700
