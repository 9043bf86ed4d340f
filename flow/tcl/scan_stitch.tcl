# Scan chain stitching

set block [ord::get_db_block]
set core_chains 7
set ring_chain 7

# Find the clock port behind a flop, through clock gates and buffers
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {sdlclkp|dlclkp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf|__clkdlybuf} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Sort flops into the core and ring domains
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e?df\w+)$} [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch -- $root {
    core_clk { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default {
      utl::error FLW 920 "[$inst getName] is clocked from '$root', not from core_clk or ring_clk"
    }
  }
}
utl::report "Scan flops: [llength $core_flops] on core_clk, [llength $ring_flops] on ring_clk"

# Order flops in bands of rows, alternating direction, up or down
proc scan_serpentine {flops upward} {
  set band 40000
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Split the core flops into vertical strips, one a chain, each climbing its west half and
# descending its east half, so that both ends lie near the scan ports on the south edge
set by_x [lsort -integer -index 1 $core_flops]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {($chain * $total) / $core_chains}]
  set last [expr {(($chain + 1) * $total) / $core_chains - 1}]
  set strip [lrange $by_x $first $last]
  set middle [expr {[llength $strip] / 2}]
  set west [scan_serpentine [lrange $strip 0 [expr {$middle - 1}]] 1]
  set east [scan_serpentine [lrange $strip $middle end] 0]
  lappend chains [concat $west $east]
}
lappend chains [scan_serpentine [lsort -integer -index 1 $ring_flops] 1]

# Keep a synchronizer's first stage off the end of a chain
proc scan_is_first_stage {entry} {
  return [string match {*first_stage*} [[lindex $entry 0] getName]]
}

set fixed {}
foreach flops $chains {
  set end [expr {[llength $flops] - 1}]
  set swap $end
  while {$swap >= 0 && [scan_is_first_stage [lindex $flops $swap]]} {
    incr swap -1
  }
  if {$swap < 0} {
    utl::error FLW 921 "A chain holds only synchronizer first stages"
  }
  if {$swap != $end} {
    set last [lindex $flops $end]
    lset flops $end [lindex $flops $swap]
    lset flops $swap $last
  }
  lappend fixed $flops
}
set chains $fixed

# Find the net that feeds a chain from a scan input, behind the port buffer where there is one
proc scan_source_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "No port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net_[string map {[ _ ] {}} $name]"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {__buf_} [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Drive a scan output from a chain, through its port buffer where there is one, and remove the
# tie cell that held it low
proc scan_connect_output {block name source} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "No port $name"
  }
  set net [$bterm getNet]
  set input ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {__buf_} [[[$iterm getInst] getMaster] getName]]} {
        set input [[$iterm getInst] findITerm A]
      }
    }
  }
  if {$input eq ""} {
    # Give the port a buffer of its own 20 um inside the south edge, as the flow gives every other output
    if {$net ne "NULL"} {
      $bterm disconnect
    }
    set tie_net $net
    set port_name [string map {[ _ ] {}} $name]
    set port_net [odb::dbNet_create $block "${port_name}_port"]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] "${port_name}_buffer"]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 20000}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $port_net
  } else {
    set tie_net [$input getNet]
    $input disconnect
    $input connect $source
  }
  if {$tie_net eq "NULL"} {
    return
  }
  set ties {}
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$tie_net getBTerms]] > 0} {
    return
  }
  foreach tie $ties {
    if {![regexp {__conb_} [[$tie getMaster] getName]]} {
      utl::error FLW 924 "$name was driven by [$tie getName], not by a tie cell"
    }
    set used 0
    foreach iterm [$tie getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && $other ne $tie_net && ![$other isSpecial]} {
        incr used
      }
    }
    if {$used == 0} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $tie_net
}

# Connect each chain from scan_in to scan_out and write the order for the shift simulation
set record_path $::env(RESULTS_DIR)/scan_chains.txt
set record [open $record_path w]
puts $record "# chain clock position instance"
set index 0
foreach flops $chains {
  set clock [expr {$index == $ring_chain ? "ring_clk" : "core_clk"}]
  set source [scan_source_net $block "scan_in\[$index\]"]
  set position 0
  set length 0
  set previous ""
  foreach entry $flops {
    lassign $entry inst x y
    if {$previous ne ""} {
      lassign $previous previous_x previous_y
      set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous [list $x $y]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source
    set source [[$inst findITerm Q] getNet]
    puts $record "$index $clock $position [$inst getName]"
    incr position
  }
  scan_connect_output $block "scan_out\[$index\]" $source
  set microns [expr {$length / double([$block getDbUnitsPerMicron])}]
  utl::report [format "Chain %d on %s: %d flops, %.0f um flop to flop" $index $clock $position $microns]
  incr index
}
close $record
utl::report "Wrote the chain order to $record_path"
