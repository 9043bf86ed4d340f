# SRAM registers at the pins

# Move each read-data capture register in front of the SRAM pin that feeds it, in two staggered rows
# outside the halo, since global placement pulls them towards their logic and the read path then
# crosses the band behind repair buffers. Legalization settles the final sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(12.0 * $dbu)}]
set row_height [expr {int(2.72 * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set mirrored [expr {[$macro getOrient] eq "MX"}]
  foreach iterm [$macro getITerms] {
    if {![regexp {^dout[01]\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![regexp {__s?e?df} [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
        continue
      }

      # Pins of port 0 face the band below the macro, port 1 the side above it; MX swaps them
      set pin_box [$iterm getBBox]
      set below [expr {[string match dout0* [[$iterm getMTerm] getName]] != $mirrored}]
      set offset [expr {$halo + ($bit % 2) * $row_height}]
      if {$below} {
        set y [expr {[$box yMin] - $offset - $row_height}]
      } else {
        set y [expr {[$box yMax] + $offset}]
      }
      $inst setLocation [$pin_box xMin] $y
      incr moved
    }
  }
}
utl::report "Moved $moved SRAM capture registers to their pins"

# Find the register behind a net, and the buffers and inverters between, when each net on the way
# serves nothing else. The select and write enable pins are driven through an inverter.
proc sram_launch_chain {net} {
  set chain {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] ne "SCD"} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?e?df} $master]} {
      return [linsert $chain 0 $inst]
    }
    if {![regexp {__(buf|inv)_} $master]} {
      return ""
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Whether a point lies under a hard placement blockage
proc blocked {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set bbox [$blockage getBBox]
    if {![$blockage isSoft] && $x >= [$bbox xMin] && $x < [$bbox xMax] && $y >= [$bbox yMin] && $y < [$bbox yMax]} {
      return 1
    }
  }
  return 0
}

# Move each register that drives only an SRAM input pin in front of that pin, with its buffers and
# inverters, beyond the capture rows, since a long wire into the macro's small gate area breaks the
# antenna rule and delays the pin
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set mirrored [expr {[$macro getOrient] eq "MX"}]
  foreach iterm [$macro getITerms] {
    if {![regexp {^(din|addr|csb|web)([01])} [[$iterm getMTerm] getName] -> kind port]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set chain [sram_launch_chain $net]
    if {$chain eq ""} {
      continue
    }
    set pin_box [$iterm getBBox]
    set below [expr {($port eq "0") != $mirrored}]
    set offset [expr {$halo + 2 * $row_height + ($moved % 2) * $row_height}]
    set x [$pin_box xMin]
    # A side pin's box reaches 1 um into the macro
    set west [expr {[$pin_box xMin] <= [$box xMin] + $dbu}]
    set east [expr {[$pin_box xMax] >= [$box xMax] - $dbu}]
    if {$west || $east} {
      if {$west} {
        set x [expr {[$box xMin] - $halo - 10 * $dbu}]
      } else {
        set x [expr {[$box xMax] + $halo}]
      }
      set y [$pin_box yMin]
      # Beside a channel that is kept free of cells, stand at its nearer mouth
      if {[blocked $x $y]} {
        if {[$pin_box yCenter] < ([$box yMin] + [$box yMax]) / 2} {
          set y [expr {[$box yMin] - $offset - $row_height}]
        } else {
          set y [expr {[$box yMax] + $offset}]
        }
      }
    } elseif {$below} {
      set y [expr {[$box yMin] - $offset - $row_height}]
    } else {
      set y [expr {[$box yMax] + $offset}]
    }
    foreach inst $chain {
      $inst setLocation $x $y
    }
    incr moved
  }
}
utl::report "Moved $moved SRAM launch registers to their pins"
