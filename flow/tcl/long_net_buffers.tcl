# Buffers on long SRAM output and clock nets

# Repair leaves two kinds of long net alone: an SRAM output over its pin's capacitance limit, since no
# macro can be resized, and a clock wire into a clock buffer or gate, since it repairs clock slew only at
# register and SRAM pins. In r12 an average buffer's dout0[25] drove 49 fF against 27.6, and the trunk
# wire from clkbuf_1_1_0 to two FIR gates' clock repeaters 1 mm away read 0.78 ns at ss against 0.75.
# Read the violators on the extraction first, then put a buffer beside each such SRAM pin, and a clock
# buffer halfway to the loads of each such clock wire that stand over 300 um from its driver. The clock
# buffer adds latency to the branches behind it, which the timing repair that follows then sees.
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

  # Clock wires into clock buffers and gates, grouped by net
  set loads [dict create]
  foreach iterm [violators max_slew] {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]
        || [[$inst getMaster] isBlock] || [string match *diode* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend loads [$net getName] $iterm
  }
  dict for {name iterms} $loads {
    set driver ""
    foreach other [[[ord::get_db_block] findNet $name] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    # Move only the far loads, so that the near ones keep their latency
    lassign [$driver getLocation] dx dy
    set iterms [lmap iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      expr {abs($x - $dx) + abs($y - $dy) > 300 * $dbu ? $iterm : [continue]}
    }]
    if {![llength $iterms]} {
      continue
    }
    set xs 0
    set ys 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr xs $x
      incr ys $y
    }
    set count [llength $iterms]
    set x [expr {($dx + $xs / $count) / 2.0 / $dbu}]
    set y [expr {($dy + $ys / $count) / 2.0 / $dbu}]
    set pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend jobs [list clock $name $pins $x $y]
  }
  return $jobs
}

proc buffer_long_nets {jobs} {
  foreach job $jobs {
    lassign $job kind name pins x y
    set base [string map {/ _ [ _ ] _ $ _ \\ {}} $name]
    if {$kind eq "output"} {
      insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $x $y] \
        -buffer_name ${base}_outbuf -net_name ${base}_outnet
      utl::report "Buffered $name at its SRAM pin, at [format {%.0f %.0f} $x $y]"
      continue
    }
    insert_buffer -load_pins [lmap pin $pins {get_pins $pin}] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
      -location [list $x $y] -buffer_name ${base}_midrep -net_name ${base}_midnet
    foreach net [[ord::get_db_block] getNets] {
      if {[string match ${base}_midnet* [$net getName]]} {
        $net setSigType CLOCK
      }
    }
    utl::report "[llength $pins] clock pins of $name on a repeater halfway, at [format {%.0f %.0f} $x $y]"
  }
}
