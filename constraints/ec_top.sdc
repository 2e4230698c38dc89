# ============================================================================
# ec_top.sdc  Top-level constraints for every mode
# ============================================================================
# Units are ps and fF. The mode comes from SIGNOFF_MODE (sign-off) or
# EC_MODE (flow); "flow" leaves scan_en and test_mode free.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(EC_MODE)]} {
    set mode $::env(EC_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift capture mbist flow}} {
    error "ec_top.sdc: unknown mode $mode"
}
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# In shift mode one tester clock feeds core_clk and cfg_clk, so both get the
# same 10 ns waveform and are timed together
if {$mode eq "shift"} {
    set core_period 10000
    set cfg_period 10000
} else {
    set core_period 1176
    set cfg_period 5000
}
set tck_period 20000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_transition 20 [all_clocks]

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# func, mbist: the MBIST select is an internal register, so both the
# functional and the MBIST paths are timed
if {$mode eq "func" || $mode eq "mbist"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}
if {$mode eq "capture"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# The flow's own mode leaves test_mode free for the repair of shift paths,
# but test_mode is static in every sign-off mode, so its own paths are not
# timed there
if {$mode eq "flow"} {
    set_false_path -from [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers, loads and variation
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
set_max_fanout 32 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros ship a typical view only, so they take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set tck_outside [at_mean_arrival tck]

# ----------------------------------------------------------------------------
# core_clk: quantizer inputs (south)
# ----------------------------------------------------------------------------
set quantizer_in [get_ports {qz*_data[*] qz*_valid}]
set_input_delay {*}$core_outside -max 530 $quantizer_in
set_input_delay {*}$core_outside -min 0 $quantizer_in
set_output_delay {*}$core_outside -max 530 [get_ports {qz*_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {qz*_ready}]

# ----------------------------------------------------------------------------
# core_clk: AXI4-Stream output (south)
# ----------------------------------------------------------------------------
set stream_out [get_ports {axis_tdata[*] axis_tkeep[*] axis_tlast axis_tdest[*] axis_tvalid}]
set_output_delay {*}$core_outside -max 640 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out
set_input_delay {*}$core_outside -max 640 [get_ports axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports axis_tready]

# ----------------------------------------------------------------------------
# core_clk: pass-through bus (west in, east out)
# ----------------------------------------------------------------------------
set_input_delay {*}$core_outside -max 590 [get_ports {me_in_data[*] me_in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {me_in_data[*] me_in_valid}]
set_output_delay {*}$core_outside -max 590 [get_ports {me_out_data[*] me_out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {me_out_data[*] me_out_valid}]

# ----------------------------------------------------------------------------
# cfg_clk: register port (north)
# ----------------------------------------------------------------------------
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $register_in
set_input_delay {*}$cfg_outside -min 0 $register_in
set_output_delay {*}$cfg_outside -max 2000 $register_out
set_output_delay {*}$cfg_outside -min 0 $register_out

# ----------------------------------------------------------------------------
# tck: TAP (north)
# ----------------------------------------------------------------------------
set_input_delay {*}$tck_outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 10000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_in[*] test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*] test_mode}]

# scan_en is static in every sign-off mode; the flow's mode, which leaves it
# free, times it from the clock edge so that its tree is built for one period
if {$mode eq "flow"} {
    set scan_enable_delay 0
} else {
    set scan_enable_delay [expr {0.4 * $core_period}]
}
set_input_delay {*}$core_outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# The tester reads scan_out only in shift. In the other modes the last
# chain flip-flop still drives it through the lockup latch, which opens on
# the falling edge, so those modes allow it a fifth of the period outside.
if {$mode eq "shift"} {
    set scan_out_delay [expr {0.4 * $core_period}]
} else {
    set scan_out_delay [expr {0.2 * $core_period}]
}
set_output_delay {*}$core_outside -max $scan_out_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# trst_n clears the TAP registers asynchronously in every mode; its
# recovery path keeps a bound of half a TCK period
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# core_rst_n and cfg_rst_n reach only their synchronizers in func and mbist
if {$mode eq "func" || $mode eq "mbist"} {
    set_max_delay -ignore_clock_latency 1176 -from [get_ports {core_rst_n cfg_rst_n}]
    set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
} else {
    # test modes bypass the synchronizers, so the tester times the resets; the
    # flow's mode, with test_mode free, is timed the same way
    set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports core_rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
    set_input_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [get_ports cfg_rst_n]
    set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
}

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Every crossing is a synchronized level handshake or held data qualified
# by one, so each keeps a bound of one core period and no hold check
proc bound_crossing {from to} {
    set_max_delay -ignore_clock_latency 1176 -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
if {$mode ne "shift"} {
    bound_crossing cfg_clk core_clk
    bound_crossing core_clk cfg_clk
}

# Shift times cfg_clk and core_clk as one tester clock. scan_en then holds
# every scan flip-flop on its scan input, so the functional data inputs at
# the ends of the cfg_clk to core_clk crossings capture nothing, yet the
# timer still checks hold at a D pin behind the scan mux. The init table's
# SRAM is tested by MBIST, not by scan, and the scan test never reads what
# shift writes into it. These endpoints keep their setup check at the
# shift period and lose only the hold check from cfg_clk; the scan paths
# between the two clocks, through lockup latches into scan inputs, keep
# theirs.
if {$mode eq "shift"} {
    set shift_unused [get_pins {u_ctx_init.u_sram.u_macro/wd_in[*] u_ctx_init.table_addr*/D
        u_ctx_init.table_we*/D u_reg_core.u_*_sync.first_stage*/D}]
    set_false_path -hold -from [get_clocks cfg_clk] -to $shift_unused
}
bound_crossing tck core_clk
bound_crossing core_clk tck
