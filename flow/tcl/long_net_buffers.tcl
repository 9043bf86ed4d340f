# Buffers at SRAM outputs

# Repair leaves an SRAM output over its pin's capacitance limit alone, since no macro can be resized: in
# r12 an average buffer's dout0[25] drove 49 fF against 27.6. Read the violators on the extraction
# first, then put a buffer beside each such pin. Clock nets over the slew limit are split beforehand
# (clock_trunk_split.tcl).
proc violators {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[string match "*VIOLATED*" $line] && [regexp {^\s*(\S+)\s} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        lappend pins [sta::sta_to_db_pin $pin]
      }
    }
  }
  return $pins
}

proc long_net_jobs {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set jobs {}

  # SRAM outputs over their capacitance limit
  foreach iterm [violators max_capacitance] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set pin_box [$iterm getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    set inset [expr {16 * $dbu}]
    if {[$pin_box xMin] <= [$box xMin] + $dbu} {
      set x [expr {[$box xMin] - $inset}]
    } elseif {[$pin_box xMax] >= [$box xMax] - $dbu} {
      set x [expr {[$box xMax] + $inset}]
    } elseif {[$pin_box yMin] <= [$box yMin] + $dbu} {
      set y [expr {[$box yMin] - $inset}]
    } else {
      set y [expr {[$box yMax] + $inset}]
    }
    lappend jobs [list output [[$iterm getNet] getName] {} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  return $jobs
}

# Returns the nets whose pins changed, both sides of each buffer
proc buffer_long_nets {jobs} {
  set changed {}
  foreach job $jobs {
    lassign $job kind name pins x y
    set base [string map {/ _ [ _ ] _ $ _ \\ {}} $name]
    insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $x $y] \
      -buffer_name ${base}_outbuf -net_name ${base}_outnet
    utl::report "Buffered $name at its SRAM pin, at [format {%.0f %.0f} $x $y]"
    lappend changed $name ${base}_outnet
  }
  return $changed
}
