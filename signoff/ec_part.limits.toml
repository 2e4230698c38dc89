# Entropy coder partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.6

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "bench_cabac_bins_per_kcycle"
min = 980

[[goal]]
figure = "vlc_pairs_per_engine_kcycle"
value = "bench_vlc_pairs_per_kcycle / bench_vlc_engines"
min = 950

# Outline at 48% utilization of the release 1.1 netlist (170.64 x 114.21 um), within 3%
[[goal]]
figure = "die_area_um2"
min = 18900
max = 20080
