# Repair after the clock tree

set block [ord::get_db_block]

# Find the clock net of the registers that capture an SRAM's read data, through buffers
proc capture_clock_net {inst} {
  set nets [list [[$inst findITerm "dout0\[0\]"] getNet]]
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

# Clock each SRAM pin from a buffer of its own beside its capture registers' leaf buffer, fed from
# the net above that buffer, so that it arrives with them. Hung on the leaf net itself, the pin and
# its wire left that leaf's registers with 0.3 to 0.5 ns of clock slew at tt. In r09 the buffer stood
# at the pin, so the net above carried the long wire to it (0.41 pF, 0.62 ns of slew at ss), and the
# SRAM clocks came up to 0.54 ns after their registers. The buffer now drives that wire.
set dbu [$block getDbUnitsPerMicron]
set clock_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  set inst [$block findInst $name]
  set leaf [capture_clock_net $inst]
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
  set buffer [odb::dbInst_create $block $clock_buffer_master ${base}_clkbuf]
  set net [odb::dbNet_create $block ${base}_clock]
  $net setSigType CLOCK
  lassign [$leaf_buffer getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  [$inst findITerm $pin] connect $net
  utl::report "$name/$pin on [$buffer getName], fed from [$parent getName]"
}

# Put a repeater halfway along each clock wire that runs over 300 um from its driver to a register's
# or a clock gate's clock pin. In r09 such wires, from leaf buffers to ring port registers at the north
# edge and from trunk buffers to clock gates, left 27 clock pins over the 150 ps slew limit at tt
# (worst 360 ps). Buffer inputs are left alone: the trunk's spans are the tree's own.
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
    lappend far_groups [list $names [expr {($xs / $count + $driver_x) / 2.0 / $dbu}] \
      [expr {($ys / $count + $driver_y) / 2.0 / $dbu}]]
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

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
