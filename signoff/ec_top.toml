# ============================================================================
# ec_top.toml  Sign-off configuration of the top level
# ============================================================================
include = ["signoff/ec_top.limits.toml", "signoff/ec_top_bumps.toml"]
design = "designs/ec_top.json"

[files]
synth = "build/ec_top/1_synth.v"
odb = "build/ec_top/6_final.odb"
gds = "build/ec_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/ec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ec_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ec_top.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's, for test ports
# ----------------------------------------------------------------------------
# The specification's budgets bind in func, capture and mbist; in shift the
# same delays are written, against the 10 ns shift clock
[[timing.port]]
name = "qz*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "axis_*"
modes = ["shift"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "me_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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
name = "cfg_rst_n"
modes = ["shift", "capture"]
input_pct = [0, 40]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The routed partition's views. The early run in CI, which does not route
# the partition, gives part_views the placement abstract's copies.
[vars]
part_views = "build/ec_part/views"

[[macro]]
name = "ec_part"
lef = "$part_views/ec_part.lef"
gds = "build/ec_part/6_final.gds"
lib = { slow = "$part_views/ec_part_SS.lib", typical = "$part_views/ec_part_TT.lib", fast = "$part_views/ec_part_FF.lib" }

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
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each top chain and where a chain changes between core_clk and cfg_clk keep shift hold across the clock trees"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, and its two low bits are ignored (interface, register port)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "test modes bypass the reset synchronizers, and the tester times the resets as inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.win_core_reset", "u_reg_core.win_ack", "u_reg_core.win_busy"]
to = ["u_reg_port.u_window_sync.first_stage"]
reason = "the window handshake's acknowledge and busy levels and the core's reset state, registered in core_clk, each through the two-stage synchronizer of the register port in cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_done", "mbist_running", "u_mbist_seq.u_compare_it.fail", "u_mbist_seq.u_compare_mb0.fail", "u_mbist_seq.u_compare_mb1.fail", "u_part*.bist_fail"]
to = ["u_tap_ctrl.u_status_sync.first_stage"]
reason = "the MBIST status word, each bit through a two-stage synchronizer in tck. The status register loads only a word that two successive samples agree on, which is coherent because the crossing's delay is bound to 1,176 ps, far below the TCK period"

[[crossing]]
scheme = "synchroniser"
from = ["clear_cfg", "mbist_running", "mbist_start", "u_part*.ctl_busy", "u_part*.ctl_error", "u_reg_core.u_request_sync.d"]
reason = "level handshakes and status bits, each through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.release_n"]
reason = "the raw core reset reaches only the top's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.release_n"]
reason = "the raw register-port reset reaches only its two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_part*.core_rst_n"]
reason = "each partition synchronizes core_rst_n itself, and its own sign-off run checks that crossing as a reset"

[[crossing]]
scheme = "qualified"
from = ["u_ctx_init.u_sram.wdata", "u_ctx_init.win_we", "u_ctx_init.win_addr", "u_ctx_init.u_sram.u_macro.rd_out"]
reason = "init-table window data, address and read word, held while the four-phase window handshake, synchronized in each domain, is raised"

[[crossing]]
scheme = "static"
from = ["mbist_select"]
reason = "the MBIST select is written through the TAP before the start, which crosses through a synchronizer, and is held for the run"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP registers asynchronously, as IEEE 1149.1 requires, with TCK stopped"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top chains are stitched after placement between u_part3's scan outputs and scan_out, which the RTL joins directly, and every partition scan input keeps its RTL driver"

# The feed points under the bumps are in ec_top_bumps.toml, which
# make power-sources-top writes from the top's power grid.
[power]
workload = "test=workload"
from_ns = "coding_start_ns"
to_ns = "coding_end_ns"
