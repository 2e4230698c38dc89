# ============================================================================
# ec_part.sdc  Partition constraints for every mode
# ============================================================================
# Units are ps and fF. The mode comes from SIGNOFF_MODE (sign-off) or
# EC_MODE (flow); "flow" leaves scan_en and test_mode free so that the
# repair steps time the shift paths too.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(EC_MODE)]} {
    set mode $::env(EC_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift capture mbist flow}} {
    error "ec_part.sdc: unknown mode $mode"
}
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1176
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_transition 20 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# func, mbist: functional paths and MBIST paths are both timed, because the
# MBIST select is an internal register and timing both is the superset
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
# Loads and transitions
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
set_max_fanout 32 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros ship a typical view only, so they take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Quantizer input (south, west third)
# ----------------------------------------------------------------------------
# The top's 530 ps budget plus about 120 ps of top wiring and buffers
set quantizer_in [get_ports {qz_data[*] qz_valid}]
set_input_delay {*}$outside -max 650 $quantizer_in
set_input_delay {*}$outside -min 0 $quantizer_in
set_output_delay {*}$outside -max 650 [get_ports qz_ready]
set_output_delay {*}$outside -min 0 [get_ports qz_ready]

# ----------------------------------------------------------------------------
# Pass-through bus (west in, east out)
# ----------------------------------------------------------------------------
# The top's 590 ps budget plus its edge margin, about 60 ps, on each side
set_input_delay {*}$outside -max 650 [get_ports {me_in_data[*] me_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {me_in_data[*] me_in_valid}]
set_output_delay {*}$outside -max 650 [get_ports {me_out_data[*] me_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {me_out_data[*] me_out_valid}]

# ----------------------------------------------------------------------------
# Registered ports to the top logic (south)
# ----------------------------------------------------------------------------
# Register to register through the top: half the period each side
set registered_in [get_ports {bs_ready ctx_wr_valid ctx_wr_addr[*] ctx_wr_data[*] ctx_done ctl_clear bist_start bist_sel[*]}]
set registered_out [get_ports {bs_data[*] bs_bytes[*] bs_last bs_valid ctx_req ctx_qp[*] ctx_type[*] ctl_busy ctl_error bist_done bist_fail[*]}]
set_input_delay {*}$outside -max 588 $registered_in
set_input_delay {*}$outside -min 0 $registered_in
set_output_delay {*}$outside -max 588 $registered_out
set_output_delay {*}$outside -min 0 $registered_out

# ----------------------------------------------------------------------------
# Scan and reset
# ----------------------------------------------------------------------------
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_in[*] test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] test_mode}]

# scan_en is static in every sign-off mode; the flow's mode, which leaves it
# free, times it from the clock edge so that its tree is built for one period
if {$mode eq "flow"} {
    set scan_enable_delay 0
} else {
    set scan_enable_delay [expr {0.4 * $period}]
}
set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
# The tester reads scan_out only in shift. In the other modes the last
# chain flip-flop still drives it through the lockup latch, which opens on
# the falling edge, so those modes allow it a fifth of the period outside.
if {$mode eq "shift"} {
    set scan_out_delay [expr {0.4 * $period}]
} else {
    set scan_out_delay [expr {0.2 * $period}]
}
set_output_delay {*}$outside -max $scan_out_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# core_rst_n is asynchronous in func and mbist: it reaches only the reset
# synchronizer, whose recovery path keeps a bound of one period
if {$mode eq "func" || $mode eq "mbist"} {
    set_max_delay -ignore_clock_latency 1176 -from [get_ports core_rst_n]
    set_false_path -hold -from [get_ports core_rst_n]
} else {
    # test modes bypass the synchronizer, so the tester times the reset; the
    # flow's mode, with test_mode free, is timed the same way
    set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports core_rst_n]
    set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
}
