# ============================================================================
# ec_part.toml  Sign-off configuration of the partition
# ============================================================================
include = "signoff/ec_part.limits.toml"
design = "designs/ec_part.json"

[files]
synth = "build/ec_part/1_synth.v"
odb = "build/ec_part/6_final.odb"
gds = "build/ec_part/6_final.gds"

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

[power]
workload = "test=workload"
from_ns = "coding_start_ns"
to_ns = "coding_end_ns"
