# ============================================================================
# ec_part.toml  Sign-off configuration of the partition
# ============================================================================
include = "signoff/ec_part.limits.toml"
design = "designs/ec_part.json"

# A probe of an unrouted netlist sets dir and stage (-D stage=2_floorplan)
[vars]
dir   = "build"
stage = "6_final"

[files]
synth = "$dir/ec_part/1_synth.v"
odb = "$dir/ec_part/$stage.odb"
gds = "$dir/ec_part/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/ec_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_part.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ec_part.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ec_part.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition, derived from the top's in the specification
# ----------------------------------------------------------------------------
[[timing.port]]
name = "qz_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "me_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "bs_*"
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "ctx_*"
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "mbist"]
output_pct = [0, 20]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]

[[timing.port]]
name = "core_rst_n"
modes = ["shift", "capture"]
input_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL carries the ports with outputs tied low"

# ----------------------------------------------------------------------------
# Structure and crossings
# ----------------------------------------------------------------------------
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan chain, on the falling edge, keep shift hold across the clock trees"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "test modes bypass the reset synchronizer, and the tester times core_rst_n as an input"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "the raw reset reaches only the two-stage reset synchronizer"

[power]
workload = "test=workload"
from_ns = "coding_start_ns"
to_ns = "coding_end_ns"
