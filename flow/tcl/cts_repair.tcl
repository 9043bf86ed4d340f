# Repair after the clock tree

set block [ord::get_db_block]

# Find the clock net of the registers that capture an SRAM port's read data, through buffers
proc capture_clock_net {inst port} {
  set iterm [$inst findITerm "dout$port\[0\]"]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "NULL"
  }
  set nets [list [$iterm getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {__s?e?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
          return [[$load findITerm CLK] getNet]
        }
        if {[regexp {__(clk)?buf_} $master]} {
          lappend next [[$load findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return "NULL"
}

# Clock each SRAM pin from a buffer of its own beside the leaf buffer of the registers that capture
# that port's read data (port 0's where the port's read data is not used), fed from the net above that
# buffer, so that it arrives with them. Hung on the leaf net itself, the pin and its wire left that
# leaf's registers with 0.3 to 0.5 ns of clock slew at tt. In r09 the buffer stood at the pin, so the
# net above carried the long wire to it (0.41 pF, 0.62 ns of slew at ss). In r10 each clk1 buffer stood
# by port 0's leaf, across the macro from clk1, and the NCO table's clk1 wire ran 1.44 mm with 110
# diodes. Where the leaf buffer stands over 400 um from the pin, a second buffer beside the pin ends
# the long wire on a standard cell's gate.
# Where a port's read data is not registered, its clock pin takes the leaf of the register tree nearest
# to it, on the same branch of the tree as port 0's capture leaf. In r11b the coefficient SRAM's clk1
# hung on port 0's leaf, 928 um away, and its wire read 0.79 ns of slew at ss.
proc nearest_leaf {iterm fallback} {
  if {$fallback eq "NULL"} {
    return "NULL"
  }
  if {![regexp {^clknet_leaf_\d+_(.*)$} [$fallback getName] -> tree]} {
    return $fallback
  }
  set pin_box [$iterm getBBox]
  set best $fallback
  set best_distance ""
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_leaf_*_$tree" [$net getName]]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

set dbu [$block getDbUnitsPerMicron]
set clock_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set pin_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set far_pin [expr {400.0 * $dbu}]
proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_clkbuf]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  return $net
}
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  set inst [$block findInst $name]
  set leaf [capture_clock_net $inst [string index $pin end]]
  if {$leaf eq "NULL"} {
    set leaf [nearest_leaf [$inst findITerm $pin] [capture_clock_net $inst 0]]
  }
  if {$leaf eq "NULL"} {
    utl::error FLW 930 "No capture register found for $name"
  }
  set parent ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} {
      set leaf_buffer [$iterm getInst]
      set parent [[$leaf_buffer findITerm A] getNet]
    }
  }
  if {$parent eq ""} {
    utl::error FLW 931 "No leaf buffer drives the capture registers of $name"
  }

  # The buffer's name differs from its net's, or the written Verilog declares one name twice
  set base [string map {/ _ [ _ ] _} $name]_$pin
  lassign [$leaf_buffer getLocation] x y
  set net [clock_buffer $clock_buffer_master $base $parent $x $y]
  set pin_box [[$inst findITerm $pin] getBBox]
  set distance [expr {abs([$pin_box xCenter] - $x) + abs([$pin_box yCenter] - $y)}]
  set where ""
  if {$distance > $far_pin} {
    # Beside the pin, outside the macro and its halo, on the pin's edge
    set box [$inst getBBox]
    set px [$pin_box xCenter]
    set py [$pin_box yCenter]
    set inset [expr {16 * $dbu}]
    if {[$pin_box xMin] <= [$box xMin] + $dbu} {
      set px [expr {[$box xMin] - $inset}]
    } elseif {[$pin_box xMax] >= [$box xMax] - $dbu} {
      set px [expr {[$box xMax] + $inset}]
    } elseif {[$pin_box yMin] <= [$box yMin] + $dbu} {
      set py [expr {[$box yMin] - $inset}]
    } else {
      set py [expr {[$box yMax] + $inset}]
    }
    set net [clock_buffer $pin_buffer_master ${base}_pin $net $px $py]
    set where [format ", %.0f um away, and a buffer at the pin" [expr {$distance / double($dbu)}]]
  }
  [$inst findITerm $pin] connect $net
  utl::report "$name/$pin on ${base}_clkbuf, fed from [$parent getName]$where"
}

# Put a repeater beside the sinks of each clock wire that runs over 300 um from its driver to a
# register's or a clock gate's clock pin. In r09 such wires, from leaf buffers to ring port registers
# at the north edge and from trunk buffers to clock gates, left 27 clock pins over the 150 ps slew
# limit at tt (worst 360 ps). Buffer inputs are left alone: the trunk's spans are the tree's own. In
# r10 the repeaters stood halfway, and one of them south of point buffer 0 with its registers north
# of it (430 ps at tt), so they now stand at their sinks' centre and drive only short wires.
estimate_parasitics -placement
set far_sink [expr {300.0 * $dbu}]
set near_sinks [expr {150.0 * $dbu}]
set far_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set driver_box [$driver getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  # Far sinks within 150 um of a group's first sink share its repeater
  set groups {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [[$load getMaster] isBlock]} {
      continue
    }
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_sink} {
      continue
    }
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] first_x first_y names xs ys
      if {abs($x - $first_x) + abs($y - $first_y) <= $near_sinks} {
        lset groups $i [list $first_x $first_y [linsert $names end [$load getName]] [expr {$xs + $x}] [expr {$ys + $y}]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y [list [$load getName]] $x $y]
    }
  }
  foreach group $groups {
    lassign $group first_x first_y names xs ys
    set count [llength $names]
    lappend far_groups [list $names [expr {$xs / $count / double($dbu)}] [expr {$ys / $count / double($dbu)}]]
  }
}
foreach group $far_groups {
  lassign $group names x y
  set base [string map {/ _ [ _ ] _ $ _ \\ {}} [lindex $names 0]]
  set pins [lmap name $names { get_pins $name/CLK }]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name ${base}_clkrep -net_name ${base}_clkrepnet
  utl::report "[llength $names] clock pins on a repeater at [format {%.0f %.0f} $x $y], first [lindex $names 0]"
}
foreach net [$block getNets] {
  if {[string match *_clkrepnet* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# Drive each clock port's net from a root buffer beside its pin, since the port cannot drive the
# wire to the tree's root within the slew limit
estimate_parasitics -placement
foreach port {core_clk ring_clk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {[$box xCenter] / double($dbu)}]
  set y [expr {[$box yCenter] / double($dbu)}]
  set inset 20.0
  if {[$box xMin] == [$die xMin]} {
    set x [expr {$x + $inset}]
  } elseif {[$box xMax] == [$die xMax]} {
    set x [expr {$x - $inset}]
  } elseif {[$box yMax] == [$die yMax]} {
    set y [expr {$y - $inset}]
  } else {
    set y [expr {$y + $inset}]
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name ${port}_root -net_name ${port}_root
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Read the constraints again, so that port delays count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
estimate_parasitics -placement
report_clock_skew

# Align the write registers of each SRAM with its clock. The tree builder's latency balancing put a
# chain of delay buffers ahead of the FIR history gates, and in r10 the history write registers
# clocked 0.85 to 1.83 ns after their SRAMs at ss, against the 0.3 ns that the plan allows. The input
# of each such gate (or of its repeater) moves up the chain, one delay buffer at a time, to the net
# that brings the registers' mean arrival nearest to the SRAM's clock pin; delay buffers left without
# a load are removed.
proc write_clock_pins {macro port} {
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match "din$port*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[regexp {__s?e?df} $master]} {
        lappend pins [$driver findITerm CLK]
        break
      }
      if {![regexp {__buf_} $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $pins
}
proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# Each tap moved adds its wire to a net up the chain and slows the branches already trimmed on it: in
# r11 the FIR a1 registers read -0.162 ns when trimmed and +0.385 ns once a2, b1 and b2 had moved onto
# the same delay buffers (+0.439 ns at sign-off). The trim therefore runs in passes over all gates,
# each pass starting from the taps that the last one left, until a pass moves no tap.
proc history_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach port {0 1} {
      set registers [write_clock_pins $macro $port]
      if {![llength $registers]} {
        continue
      }
      # Walk from a register's clock up to its clock gate
      set net [[lindex $registers 0] getNet]
      set gate ""
      for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
          break
        }
        if {[regexp {__s?dlclkp_} [[$driver getMaster] getName]]} {
          set gate $driver
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$gate eq ""} {
        continue
      }
      # The pin to move: the gate's clock input, or its repeater's input when the repeater serves it alone
      set tap [$gate findITerm CLK]
      set driver [net_driver [$tap getNet]]
      if {$driver ne "" && [regexp {__clkbuf_} [[$driver getMaster] getName]] && [llength [[$tap getNet] getITerms]] == 2} {
        set tap [$driver findITerm A]
      }
      lappend taps [list $macro $port $registers $gate $tap]
    }
  }
  return $taps
}
proc tap_offset {registers clock_pin} {
  estimate_parasitics -placement
  return [expr {[mean_arrival $registers] - [get_property $clock_pin arrival_max_rise]}]
}
set trim_taps [history_taps]
for {set pass 1} {$pass <= 4} {incr pass} {
  set moved 0
  foreach entry $trim_taps {
    lassign $entry macro port registers gate tap
    set clock_pin [get_pins [$macro getName]/clk$port]
    set candidates [list [$tap getNet]]
    set net [$tap getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match *delaybuf* [$driver getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      lappend candidates $net
    }
    set start [lindex $candidates 0]
    set best $start
    set best_offset [tap_offset $registers $clock_pin]
    set start_offset $best_offset
    foreach net [lrange $candidates 1 end] {
      if {$best_offset <= 0} {
        break
      }
      $tap disconnect
      $tap connect $net
      set offset [tap_offset $registers $clock_pin]
      if {abs($offset) < abs($best_offset)} {
        set best $net
        set best_offset $offset
      }
    }
    $tap disconnect
    $tap connect $best
    if {$best ne $start} {
      incr moved
    }
    utl::report [format "Pass %d, %s/clk%s: write registers behind %s from %+.3f to %+.3f ns of the clock pin, tapped at %s" \
      $pass [$macro getName] $port [$gate getName] $start_offset $best_offset [$best getName]]
  }
  if {!$moved} {
    break
  }
}
foreach entry $trim_taps {
  lassign $entry macro port registers gate tap
  utl::report [format "%s/clk%s: write registers %+.3f ns of the clock pin after the trim, tapped at %s" \
    [$macro getName] $port [tap_offset $registers [get_pins [$macro getName]/clk$port]] [[$tap getNet] getName]]
}
# Remove the delay buffers that no longer drive anything
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match *delaybuf* [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] == 1} {
      utl::report "Removing [$inst getName], which drives nothing"
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      set removed 1
    }
  }
}
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
