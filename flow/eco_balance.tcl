# ============================================================================
# eco_balance.tcl  Top clock balance on extracted parasitics
# ============================================================================

# The top's tree is balanced at CTS on estimated wires: the partitions'
# flops, each pin's arrival plus the insertion delay of its timing view,
# against the mean arrival at the top's own registers. On the routed top the
# register tree's wires extracted 10 to 20% lighter than estimated, and its
# registers came 50 ps early at SS against the partitions' flops, which
# shows as hold misses at partition inputs and as setup misses in flat
# timing. The ECO measures the balance on each extraction and pads the
# earlier side with clock buffers, as CTS did.
#
# The goal puts the top's registers ECO_BALANCE_TARGET ps after the
# partitions' flops, not level with them. The pass-through and quantizer
# inputs count their budgets from the mean of the top's registers and run
# straight into the partitions. On the layout of the RTL repairs the
# partitions' clock pins spread over 30 ps, u_part0's the latest, and its
# view asks 84.5 ps of hold at me_in_data after its clock pin. With the
# registers 11.8 ps early, hold repair put 499 buffers into the 10 um strip
# between the west ports and u_part0, and global routing stopped there
# (GRT-0232); with them 11.4 ps late it needed 167, and routing passed.
# A pad moves a side by about 23 ps, so a goal in the middle of the window
# from level to one pad late leaves a balanced tree where it is.
proc clock_imbalance {} {
  set flops [mean [lmap entry [partition_clocks] {
    expr {[get_property [get_pins [lindex $entry 1]] arrival_max_rise] + [lindex $entry 2]}}]]
  set top [mean [top_clock_arrivals]]
  puts [format "ECO balance: partition flops at %.1f ps, top registers at %.1f ps, goal %.1f ps after the flops" \
    $flops $top $::env(ECO_BALANCE_TARGET)]
  expr {$flops + $::env(ECO_BALANCE_TARGET) - $top}
}

proc balance_short {} {
  expr {abs([clock_imbalance]) > $::env(ECO_BALANCE_TOLERANCE)}
}

# A clock buffer just below a clock pin, on a routed database: the new nets
# have no parasitics until the next extraction, and the buffer sits beside
# the pin so that its wires stay short.
proc pad_routed_clock {pin name} {
  set dbu  [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  set box  [[$inst findITerm [file tail $pin]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] / $dbu - 2.0}]
  insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] -load_pins [get_pins $pin] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
}

proc balance_clocks {round} {
  set tolerance $::env(ECO_BALANCE_TOLERANCE)
  set late [clock_imbalance]
  if {abs($late) <= $tolerance} {
    return
  }

  # One side only is padded, until the balance is within the tolerance or
  # changes sign, so that the two sides never chase each other.
  set registers_early [expr {$late > 0}]
  for {set pad 0} {$pad < 8} {incr pad} {
    if {$registers_early} {
      pad_routed_clock clkbuf_regs_0_core_clk/A eco_clock_pad_${round}_$pad
      puts "ECO balance: register tree padded at its root"
    } else {
      foreach entry [partition_clocks] {
        pad_routed_clock [lindex $entry 1] eco_clock_pad_${round}_${pad}_[lindex $entry 0]
      }
      puts "ECO balance: partition clock pins padded"
    }
    set late [clock_imbalance]
    if {abs($late) <= $tolerance || ($late > 0) != $registers_early} {
      break
    }
  }
}
