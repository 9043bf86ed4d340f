# Long wires after the first repair
#
# Run r09 routed with 5,437 antenna diodes, up to 121 on one net, and 253 diode pins over the slew
# limit at ss. The diodes sat on wires of 0.5 to 1.6 mm into small gates. Into an SRAM input (gate
# area 0.06 um2 in the run-time LEF) a millimetre of met4 breaks the side-area rule whatever the
# diodes, since the rule's ratio stops growing at 11,600: the antenna check kept two such nets.
# 1. Each SRAM input on a top or bottom edge whose driver stands over 50 um from the pin gets a
#    buffer of its own beside the pin, so that the long wire ends on a standard cell's gate.
# 2. Every other signal wire is cut to at most 400 um by a second repair_design.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far [expr {50.0 * $dbu}]
set inset [expr {16.0 * $dbu}]
set pin_buffers {}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [regexp {^clk} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [regexp {__conb_} [[$driver getMaster] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set driver_box [$driver getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set distance [expr {abs([$pin_box xCenter] - $driver_x) + abs([$pin_box yCenter] - $driver_y)}]
    if {$distance <= $far} {
      continue
    }
    # Leave out pins on the side edges, which face the 60 um channels between SRAMs. In r10 such
    # buffers went above or below the macro, up to 380 um from their pins, and their wires overflowed
    # global routing at the channels' mouths.
    if {[$pin_box xMin] <= [$box xMin] + $dbu || [$pin_box xMax] >= [$box xMax] - $dbu} {
      continue
    }
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    if {[$pin_box yMin] <= [$box yMin] + $dbu} {
      set y [expr {[$box yMin] - $inset}]
    } else {
      set y [expr {[$box yMax] + $inset}]
    }
    set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
    set base [string map {/ _ [ _ ] _} $pin_name]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${base}_pinbuf -net_name ${base}_pinnet
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend pin_buffers [$other getInst]
      }
    }
  }
}
# They are not made dont_touch: repair_design then stops on the long wire in front of them (RSZ-3006).
utl::report "Buffered [llength $pin_buffers] SRAM inputs at their pins"

estimate_parasitics -placement
repair_design -max_wire_length 400 -slew_margin $::env(SLEW_MARGIN) -verbose
