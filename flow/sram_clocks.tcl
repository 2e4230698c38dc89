# ============================================================================
# sram_clocks.tcl  SRAM clock pins on leaf buffers of their own
# ============================================================================
# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers, so the SRAM clock pins are taken off the clock net before
# the tree is built. Afterwards each SRAM gets a leaf buffer beside its
# clock pins, driven from the trunk net of the nearest register leaf, so
# that it is clocked with the registers. Hung on a register leaf instead,
# the SRAM pins and the wire to them slowed that leaf's edges to over
# 100 ps in the partition, and at the top they clocked the leaf's other
# registers up to 90 ps after the rest.

# Clock port behind a chain of buffers and inverters, or "" for none
proc clock_root {net} {
  for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Clock buffers that drive a placed register's CLK pin; with a port name,
# only those of the tree from that port
proc register_leaves {{port ""}} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set leaf [[$inst findITerm Y] getNet]
    if {$port ne "" && [clock_root $leaf] ne $port} {
      continue
    }
    foreach pin [$leaf getITerms] {
      if {[[$pin getMTerm] getName] eq "CLK" && [[$pin getInst] isPlaced]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

# Each SRAM's clock pins on a new leaf buffer beside the nearer side edge of
# the SRAM, a halo and a micron away, driven from the trunk of the nearest
# leaf in the list
proc hang_sram_clocks {pins leaves} {
  set block [ord::get_db_block]
  set sram_pins [dict create]
  foreach pin $pins {
    dict lappend sram_pins [[$pin getInst] getName] $pin
  }

  set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
  set leaf_cell [[ord::get_db] findMaster [lindex $::env(CLOCK_BUFFERS) 0]]
  set gap       [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
  set index 0
  dict for {name pins} $sram_pins {
    set macro [$block findInst $name]
    set macro_box [$macro getBBox]
    set pin_x 0
    set pin_y 0
    foreach pin $pins {
      set box [$pin getBBox]
      incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin_x [expr {$pin_x / [llength $pins]}]
    set pin_y [expr {$pin_y / [llength $pins]}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set buffer_x [expr {[$macro_box xMin] - $gap - [$leaf_cell getWidth]}]
    } else {
      set buffer_x [expr {[$macro_box xMax] + $gap}]
    }

    set nearest ""
    set distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set span [expr {abs($x - $buffer_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $span < $distance} {
        set nearest  $leaf
        set distance $span
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 70 "no register leaf for the clock pins of $name"
    }
    set trunk [[$nearest findITerm A] getNet]

    set buffer [odb::dbInst_create $block $leaf_cell clkbuf_sram_$index]
    set net    [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin connect $net
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "CTS %s clocked by clkbuf_sram_%d from %s, %.1f um from that leaf" \
      $name $index [$trunk getName] [expr {double($distance) / $dbu}]]
    incr index
  }
  global_connect
}
