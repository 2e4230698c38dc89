# ============================================================================
# synth.tcl  Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

set top        $::env(DESIGN)
set out_dir    $::env(OUT_DIR)
set rtl_files  [split [string trim [read [open $::env(RTL_LIST)]]] "\n"]

# SYNTH_HIERARCHY=1 keeps the units apart for a breakdown
set hierarchy $::env(SYNTH_HIERARCHY)
set options   $::env(SYNTH_OPTIONS)
proc on {option} {
  expr {$option in $::options}
}
set dc [expr {[on keepdc] ? "-keepdc" : ""}]

# Cell and macro views
foreach lib [concat $::env(LIBERTY) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
if {$hierarchy} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Flattening and memories. Memories are mapped to registers word by word
# first, because memory widening would merge the words of an array written
# in one loop and leave its registers with other names than the RTL's.
yosys proc
if {!$hierarchy} {
  flatten
}
if {[on word_memories]} {
  memory_collect
  memory_map
}

# Registers and word wires are kept through generic synthesis. The RTL
# copies some registers on purpose (the resets, SRAM read data, block maps),
# and merged copies left the other copies, and the logic that they feed,
# without a partner in the comparison with the RTL. A word wire shortened to
# one bit would lose the bit index of its register.
if {[on keep_regs]} {
  setattr -set keep 1 {t:$*dff*} {t:$*dlatch*}
}
if {[on keep_words]} {
  setattr -set keep 1 {w:*]}
}

# Generic synthesis, written out to keep don't-care bits (-keepdc) and the
# RTL's state encoding. Registers that start unknown and then hold a
# constant (u_se_sched.run_slot, u_cabac_bin.last_base) stay registers, so
# the comparison with the RTL holds from any start state. Re-encoded state
# machines (u_ctx_init.state) got other widths than the RTL's registers.
# Table lookups stay combinational (-nordff), because a lookup's address
# register merged into a ROM port came back as an unnamed register after
# the table.
hierarchy -check -top $top
opt_expr {*}$dc
opt_clean
opt -nodffe -nosdff {*}$dc
if {![on nofsm]} {
  fsm
}
opt {*}$dc
wreduce {*}$dc
peepopt
opt_clean
alumacc
share
opt {*}$dc
memory -nomap -nordff
opt_clean
opt -fast -full {*}$dc
memory_map
opt -full {*}$dc
techmap
opt -fast {*}$dc
check
setattr -unset keep
opt_clean -purge

# Registers keep the name of the signal they drive. Names of unnamed blocks
# (u_se_sched.$290.above) are hidden first, so that the RTL variable's name
# is taken.
yosys rename -hide {w:*$*}
opt_clean
yosys rename -wire {t:$_*DFF*}

# Flops from the first Vt
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIBERTY) {*}$dont_use
opt

# Logic mapped for delay against the clock period
setundef -zero
set liberty_args {}
foreach lib $::env(LIBERTY) {
  lappend liberty_args -liberty $lib
}
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell [lindex $::env(BUFFER_CELL) 0]"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
if {[on abc_delay] && ![on abc_buffer]} {
  set delay $::env(SYNTH_DELAY_PS)
  set script [open $out_dir/abc.script w]
  puts $script "strash; &get -n; &fraig -x; &put; scorr; dc2; dretime; retime -o -D $delay; strash; &get -n; &dch -f; &nf -D $delay; &put; upsize -D $delay; dnsize -D $delay; stime -p"
  close $script
  abc -D $delay -constr $out_dir/abc.constr -script $out_dir/abc.script {*}$liberty_args {*}$dont_use
} elseif {[on abc_delay]} {
  abc -D $::env(SYNTH_DELAY_PS) -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use
} else {
  abc {*}$liberty_args {*}$dont_use
}
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(BUFFER_CELL)

# Parameters are removed from hardened block instances, because the
# OpenROAD netlist reader rejects them.
foreach module $::env(BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# Units of a breakdown run, then the whole
if {$hierarchy} {
  set unit_args {}
  foreach lib [concat $::env(LIBERTY) $::env(MACRO_LIBS)] {
    lappend unit_args -liberty $lib
  }
  tee -q -o $out_dir/reports/1_synth_units.rpt stat {*}$unit_args -top $top
  flatten
  opt_clean -purge
}

# Netlist
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Cell counts by type and by Vt
set macro_args {}
foreach lib $::env(MACRO_LIBS) {
  lappend macro_args -liberty $lib
}
set stat_text [tee -q -o $out_dir/reports/1_synth_stat.rpt -s result.string stat {*}$liberty_args {*}$macro_args]
set total 0
set flops 0
array set count {L 0 R 0 SL 0 blocks 0}
foreach line [split $stat_text "\n"] {
  if {![regexp {^\s+(\d+)\s+(?:\S+\s+)?(\S+)$} $line -> number cell]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> tag]} {
    incr count($tag) $number
    incr total $number
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
      incr flops $number
    }
  } elseif {[regexp {^(fake|ec_part$)} $cell]} {
    incr count(blocks) $number
  }
}
set report [open $out_dir/reports/1_synth_cells.rpt w]
puts $report [format "%-12s %8s %7s" group cells percent]
foreach {label tag} {LVT L RVT R SLVT SL} {
  puts $report [format "%-12s %8d %6.1f%%" $label $count($tag) [expr {100.0 * $count($tag) / max($total, 1)}]]
}
puts $report [format "%-12s %8d" total $total]
puts $report [format "%-12s %8d" flops $flops]
puts $report [format "%-12s %8d" blocks $count(blocks)]
close $report
log [read [open $out_dir/reports/1_synth_cells.rpt]]
