# SRAM clock trim

# Where a register of an SRAM port stands more than 0.25 ns from that port's clock pin at ss, resize the
# pin's buffer and put a delay cell ahead of it, whichever brings the registers nearest. Port 0 is
# trimmed on every SRAM, port 1 where it has registers, which is the NCO table only: on the clock tree
# database of run rel5 its clk1 lagged its registers by 0.52 to 0.74 ns (placement estimates), behind
# a buffer at the capture leaf and a second at the pin, 493 um away. The tree builder
# balances the registers' leaves, but the SRAM clock buffers hang on the nets above them: in r12 that
# left the write data registers of average buffer 0 +0.39 ns after its clock (placement estimate), and
# r11b's FIR a1 and a2 write registers +0.43 and +0.46 ns (extracted), against the 0.3 ns that the plan
# allows. Each choice keeps the clock pin's slew within the limit of the clock slew repair.
proc sram_port_registers {macro port} {
  set registers [dict create]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }

    # Follow read data forward through buffers and inverters to a register's D pin
    if {[string match "dout$port*" $pin]} {
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach load [$current getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {__(clk)?(buf|inv)_} $master]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
              }
            }
          } elseif {[regexp {__s?e?dfx} $master] && [[$load getMTerm] getName] eq "D"} {
            dict set registers [$inst getName] $inst
          }
        }
      }
    }

    # Follow address, data and controls back through buffers and inverters to a register
    if {[regexp "^(addr|din|csb|web)$port" $pin]} {
      for {set depth 0} {$depth < 8} {incr depth} {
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
        if {[regexp {__s?e?dfx} $master]} {
          dict set registers [$driver getName] $driver
          break
        }
        if {![regexp {__(clk)?(buf|inv)_} $master]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return [dict values $registers]
}

proc sram_worst_skew {macro registers port} {
  set clock [get_property [get_pins [$macro getName]/clk$port] arrival_max_rise]
  set worst 0.0
  foreach register $registers {
    set skew [expr {[get_property [get_pins [$register getName]/CLK] arrival_max_rise] - $clock}]
    if {abs($skew) > abs($worst)} {
      set worst $skew
    }
  }
  return $worst
}

# Put a delay cell ahead of a clock buffer, or take it away again. A pin's connection or disconnection,
# and a change of master, drop the parasitics of its net, so each touched net is estimated again:
# without that, the NCO table's 493 um clk1 wire read 0.21 ns faster after one trial delay cell (clock
# tree database of run rel5, placement estimates), and the trim kept a choice that it read at +0.104 ns
# and that read -0.441 ns once estimated again.
proc add_clock_delay {buffer master} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set parent [$input getNet]
  set name [$buffer getName]_delay
  set delay [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  $input disconnect
  [$delay findITerm A] connect $parent
  [$delay findITerm X] connect $net
  $input connect $net
  estimate_nets [list $parent $net]
  return $delay
}
proc remove_clock_delay {buffer delay} {
  set parent [[$delay findITerm A] getNet]
  set net [[$delay findITerm X] getNet]
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  [$buffer findITerm A] connect $parent
  estimate_nets [list $parent]
}

# Where the SRAM's clock lags its registers by more than the limit, no delay can help: on the ECO of
# r11b a clock slew repeater at the coefficient SRAM's clk0 left its registers -0.444 ns from the clock.
# The head of the SRAM's own buffer chain (the buffers that drive one load each, from clk0 back to the
# tree) then takes its input one tree level up, from the input of the tree buffer that feeds it, where
# that buffer does not invert, that brings the registers nearer, and the upper net's loads stay within
# the slew limit that the clock split keeps. An antenna diode on a chain net is not counted as a load: on
# the routed database of run rel5 the NCO table's clk1 net had one, and the chain was not found.
proc chain_head {macro port} {
  set net [[$macro findITerm clk$port] getNet]
  set head ""
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[$other isInputSignal] && ![string match *__diode_* [[[$other getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![regexp {__clkbuf_\d+$} [[$driver getMaster] getName]]} {
      break
    }
    set head $driver
    set net [[$driver findITerm A] getNet]
  }
  return $head
}
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
proc estimate_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}
# The nets on a buffer's input and output, whose parasitics a change of its master drops
proc buffer_nets {buffer} {
  set nets {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
# The tree net one level above the head of the SRAM's own chain, or "" where there is none
proc upper_tap {macro port} {
  set head [chain_head $macro $port]
  if {$head eq ""} {
    return ""
  }
  set input [$head findITerm A]
  set tree_net [$input getNet]
  set tree_buffer ""
  foreach other [$tree_net getITerms] {
    if {[$other isOutputSignal]} {
      set tree_buffer [$other getInst]
    }
  }
  if {$tree_buffer eq "" || ![regexp {__clkbuf_\d+$} [[$tree_buffer getMaster] getName]]} {
    return ""
  }
  return [list $input $tree_net [[$tree_buffer findITerm A] getNet]]
}
proc move_tap {tap where} {
  lassign $tap input tree_net upper
  $input disconnect
  $input connect [expr {$where eq "up" ? $upper : $tree_net}]
  estimate_nets [list $tree_net $upper]
}

# Trim every SRAM in a procedure of its own, since the ECO script that sources this file keeps its
# state in global variables
proc trim_sram_clocks {upper_slew_limit} {
  set trim_limit 0.25
  set trim_slew_limit 0.22
  set trim_delays {none clkbuf_8 clkbuf_4 clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2}
  foreach macro [[ord::get_db_block] getInsts] {
    foreach port {0 1} {
      if {![[$macro getMaster] isBlock] || [$macro findITerm clk$port] eq "NULL"} {
        continue
      }
      set registers [sram_port_registers $macro $port]
      if {![llength $registers]} {
        continue
      }
      set start [sram_worst_skew $macro $registers $port]
      set buffer [pin_driver [get_pins [$macro getName]/clk$port]]
      if {abs($start) <= $trim_limit || $buffer eq ""
          || [[ord::get_db_block] findInst [$buffer getName]_delay] ne "NULL"
          || ![regexp {^(.*__clkbuf)_(\d+)$} [[$buffer getMaster] getName] -> base drive]} {
        continue
      }

      # Try each delay cell with each drive, from the chain's own tap and, where the SRAM's clock lags,
      # from one level up; keep the best that meets the clock pin's slew limit and the upper net's
      set original [$buffer getMaster]
      set best [list stay none $original]
      set best_skew $start
      set taps [list stay]
      set tap ""
      if {$start < -$trim_limit} {
        set tap [upper_tap $macro $port]
        if {$tap ne ""} {
          lappend taps up
        }
      }
      foreach where $taps {
        if {$where eq "up"} {
          move_tap $tap up
        }
        foreach delay_cell $trim_delays {
          set delay ""
          if {$delay_cell ne "none"} {
            set delay [add_clock_delay $buffer [[ord::get_db] findMaster sky130_fd_sc_hd__$delay_cell]]
          }
          foreach size {4 8 16} {
            set master [[ord::get_db] findMaster ${base}_$size]
            if {$master eq "NULL"} {
              continue
            }
            $buffer swapMaster $master
            estimate_nets [buffer_nets $buffer]
            set skew [sram_worst_skew $macro $registers $port]
            set slew [get_property [get_pins [$macro getName]/clk$port] slew_max]
            if {$where eq "up" && [net_worst_slew [lindex $tap 2]] > $upper_slew_limit} {
              continue
            }
            if {$slew <= $trim_slew_limit && abs($skew) < abs($best_skew) - 0.01} {
              set best [list $where $delay_cell $master]
              set best_skew $skew
            }
          }
          if {$delay ne ""} {
            remove_clock_delay $buffer $delay
          }
        }
        if {$where eq "up"} {
          move_tap $tap stay
        }
      }
      lassign $best where delay_cell master
      set tapped ""
      if {$where eq "up"} {
        move_tap $tap up
        set tapped ", tapped one level up on [[lindex $tap 2] getName]"
        if {[info exists ::estimated_nets]} {
          lappend ::estimated_nets [[lindex $tap 1] getName] [[lindex $tap 2] getName]
        }
      }
      $buffer swapMaster $master
      if {$delay_cell ne "none"} {
        add_clock_delay $buffer [[ord::get_db] findMaster sky130_fd_sc_hd__$delay_cell]
      }
      utl::report [format "%s/clk%d: %d registers, worst %+.3f ns, %s as %s after %s%s, worst now %+.3f ns" \
        [$macro getName] $port [llength $registers] $start [$buffer getName] [$master getName] $delay_cell $tapped \
        $best_skew]
    }
  }
}
