# SRAM clock trim

# Where a port 0 register of an SRAM stands more than 0.25 ns from the SRAM's clock at ss, resize the
# clk0 buffer and put a delay cell ahead of it, whichever brings the registers nearest. The tree builder
# balances the registers' leaves, but the SRAM clock buffers hang on the nets above them: in r12 that
# left the write data registers of average buffer 0 +0.39 ns after its clock (placement estimate), and
# r11b's FIR a1 and a2 write registers +0.43 and +0.46 ns (extracted), against the 0.3 ns that the plan
# allows. Each choice keeps the clock pin's slew within the limit of the clock slew repair.
proc sram_port_registers {macro} {
  set registers [dict create]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }

    # Follow read data forward through buffers and inverters to a register's D pin
    if {[string match {dout0*} $pin]} {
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
    if {[regexp {^(addr0|din0|csb0|web0)} $pin]} {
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

proc sram_worst_skew {macro registers} {
  set clock [get_property [get_pins [$macro getName]/clk0] arrival_max_rise]
  set worst 0.0
  foreach register $registers {
    set skew [expr {[get_property [get_pins [$register getName]/CLK] arrival_max_rise] - $clock}]
    if {abs($skew) > abs($worst)} {
      set worst $skew
    }
  }
  return $worst
}

# Put a delay cell ahead of a clock buffer, or take it away again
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
  return $delay
}
proc remove_clock_delay {buffer delay} {
  set parent [[$delay findITerm A] getNet]
  set net [[$delay findITerm X] getNet]
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  [$buffer findITerm A] connect $parent
}

# Trim every SRAM in a procedure of its own, since the ECO script that sources this file keeps its
# state in global variables
proc trim_sram_clocks {} {
  set trim_limit 0.25
  set trim_slew_limit 0.22
  set trim_delays {none clkbuf_8 clkbuf_4 clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock] || [$macro findITerm clk0] eq "NULL"} {
      continue
    }
    set registers [sram_port_registers $macro]
    if {![llength $registers]} {
      continue
    }
    set start [sram_worst_skew $macro $registers]
    set buffer [pin_driver [get_pins [$macro getName]/clk0]]
    if {abs($start) <= $trim_limit || $buffer eq ""
        || [[ord::get_db_block] findInst [$buffer getName]_delay] ne "NULL"
        || ![regexp {^(.*__clkbuf)_(\d+)$} [[$buffer getMaster] getName] -> base drive]} {
      continue
    }

    # Try each delay cell with each drive, and keep the best that meets the clock pin's slew limit
    set original [$buffer getMaster]
    set best [list none $original]
    set best_skew $start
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
        set skew [sram_worst_skew $macro $registers]
        set slew [get_property [get_pins [$macro getName]/clk0] slew_max]
        if {$slew <= $trim_slew_limit && abs($skew) < abs($best_skew) - 0.01} {
          set best [list $delay_cell $master]
          set best_skew $skew
        }
      }
      if {$delay ne ""} {
        remove_clock_delay $buffer $delay
      }
    }
    lassign $best delay_cell master
    $buffer swapMaster $master
    if {$delay_cell ne "none"} {
      add_clock_delay $buffer [[ord::get_db] findMaster sky130_fd_sc_hd__$delay_cell]
    }
    utl::report [format "%s/clk0: %d registers, worst %+.3f ns, %s as %s after %s, worst now %+.3f ns" \
      [$macro getName] [llength $registers] $start [$buffer getName] [$master getName] $delay_cell $best_skew]
  }
}
trim_sram_clocks
