# Clock trunk split

# A clock net whose loads read over the slew limit on the extraction gets its far loads, more than
# 300 um from the driver, on twin drivers of their own beside the driver, fed from the driver's input.
# In r12 the tree's level-1 net clknet_1_1_0_core_clk carried 0.48 pF of wire from one clkbuf_16 to
# the repeaters of the FIR a2 and b2 MAC clock gates, 0.73 and 1.06 mm away, and read 0.781 ns at ss
# against 0.75, already 0.767 ns at its driver: the load, not the wire's resistance, set the slew. A
# clock buffer halfway along the wire (r12b) put a stage in series with those loads and cost 0.58 ns
# of hold at ss once extracted. A twin stands in parallel, so the far loads keep their stage count,
# and its size is the one whose arrival at its loads lies nearest to the arrival before the split.
# Antenna diodes within 50 um of a moved load move with it, since they sit on its wire's far end.
proc trunk_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trunk_loads {net} {
  lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else {continue}}
}

proc trunk_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc trunk_worst_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set slew [get_property [trunk_pin $iterm] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc trunk_mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [trunk_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc trunk_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The caller passes a command that estimates every net and reads the extraction again, after which
# the nets that the split changed are estimated from their placement
proc split_clock_trunks {limit reread} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far [expr {300.0 * $dbu}]
  set near [expr {150.0 * $dbu}]
  set diode_reach [expr {50.0 * $dbu}]
  set twins {}
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set output [trunk_driver $net]
    if {$output eq "" || ![regexp {__clkbuf_\d+$} [[[$output getInst] getMaster] getName]]} {
      continue
    }
    set loads [trunk_loads $net]
    set slew [trunk_worst_slew $loads]
    if {$slew <= $limit} {
      continue
    }
    set driver [$output getInst]
    lassign [trunk_center $driver] driver_x driver_y

    # Group the far loads other than diodes, each within 150 um of its group's first load
    set diodes {}
    set groups {}
    foreach iterm $loads {
      set load [$iterm getInst]
      if {[string match *__diode_* [[$load getMaster] getName]]} {
        lappend diodes $iterm
        continue
      }
      lassign [trunk_center $load] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $far} {
        continue
      }
      set joined 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] first_x first_y members
        if {abs($x - $first_x) + abs($y - $first_y) <= $near} {
          lset groups $i 2 [linsert $members end $iterm]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    if {![llength $groups]} {
      utl::report [format "%s reads %.3f ns and has no load over 300 um from its driver; left as it is" [$net getName] $slew]
      continue
    }
    lappend changed [$net getName]

    # Give each group a twin of the driver, beside it and fed from its input
    set input [[$driver findITerm A] getNet]
    set index 0
    foreach group $groups {
      lassign $group first_x first_y members
      set before [trunk_mean_arrival $members]
      set name [$driver getName]_split$index
      set twin [odb::dbInst_create $block [$driver getMaster] $name]
      set twin_net [odb::dbNet_create $block ${name}_clock]
      $twin_net setSigType CLOCK
      $twin setLocation {*}[$driver getLocation]
      $twin setPlacementStatus PLACED
      [$twin findITerm A] connect $input
      [$twin findITerm X] connect $twin_net
      set moved $members
      foreach diode $diodes {
        lassign [trunk_center [$diode getInst]] dx dy
        foreach member $members {
          lassign [trunk_center [$member getInst]] x y
          if {abs($x - $dx) + abs($y - $dy) <= $diode_reach} {
            lappend moved $diode
            break
          }
        }
      }
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $twin_net
      }
      lappend twins [list $twin $members $before]
      lappend changed [$twin_net getName]
      utl::report [format "%s, %.3f ns at ss: %d loads and %d diodes near %.0f %.0f on twin %s" [$net getName] $slew \
        [llength $members] [expr {[llength $moved] - [llength $members]}] [expr {$first_x / double($dbu)}] \
        [expr {$first_y / double($dbu)}] $name]
      incr index
    }
  }
  if {![llength $twins]} {
    return {}
  }

  # Time the split nets from their placement, the rest from the extraction
  uplevel #0 $reread
  foreach name $changed {
    est::estimate_parasitic_net [sta::find_net $name]
  }

  # Size each twin for the arrival at its loads before the split, within the slew limit
  foreach entry $twins {
    lassign $entry twin members before
    set original [$twin getMaster]
    set best $original
    set best_error ""
    foreach size {16 12 8 4} {
      set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
      if {$master eq "NULL"} {
        continue
      }
      $twin swapMaster $master
      set twin_loads [trunk_loads [[$twin findITerm X] getNet]]
      if {[trunk_worst_slew $twin_loads] > $limit} {
        continue
      }
      set error [expr {abs([trunk_mean_arrival $members] - $before)}]
      if {$best_error eq "" || $error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $twin swapMaster $best
    set twin_loads [trunk_loads [[$twin findITerm X] getNet]]
    utl::report [format "%s as %s: arrival %.3f ns, %.3f before the split, worst slew %.3f ns" [$twin getName] \
      [$best getName] [trunk_mean_arrival $members] $before [trunk_worst_slew $twin_loads]]
  }
  foreach name $changed {
    set net [$block findNet $name]
    set loads [trunk_loads $net]
    utl::report [format "%s: worst slew %.3f ns after the split" $name [trunk_worst_slew $loads]]
  }
  return $changed
}
