# Replacements for withdrawn cells

proc read_text {path} {
  if {[catch {open $path} channel]} {
    utl::error FLW 940 "Cannot read $path: $channel"
  }
  set text [read $channel]
  close $channel
  return $text
}

proc cell_names {pattern} {
  lsort -unique [lmap cell [get_lib_cells -quiet $pattern] {get_name $cell}]
}

proc signal_pins {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 941 "$master_name has no LEF view in the database"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

# Take a cell's delay from the first entry of its rise and fall tables, at the smallest input slew
# and load. Every sky130_fd_sc_hd table starts at 0.01 ns and 0.5 fF, which the caller checks.
proc intrinsic_delay {text cell} {
  set start [string first "cell (\"$cell\")" $text]
  if {$start < 0} {
    utl::error FLW 942 "$cell is not in the Liberty file"
  }
  set end [string first "cell (\"" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set delays {}
  foreach table {cell_rise cell_fall} {
    set pattern [format {%s \([^)]*\) \{\s*index_1\("([0-9.]+),[^;]*;\s*index_2\("([0-9.]+),[^;]*;\s*values\("([0-9.]+),} $table]
    if {![regexp $pattern $body -> slew load delay]} {
      utl::error FLW 943 "No $table table of the form index_1, index_2, values in $cell"
    }
    lappend delays $delay
  }
  return [list $slew $load [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]]
}

# Find a drive-1 cell's smallest stronger drive with the same pins
proc drive_twin {cell} {
  if {![regexp {^(.*)_1$} $cell -> base]} {
    return ""
  }
  set twin ""
  set twin_drive 0
  foreach name [cell_names ${base}_*] {
    if {[regexp {_([0-9]+)$} $name -> drive] && [string equal $name ${base}_$drive] && $drive > 1
        && ($twin eq "" || $drive < $twin_drive)} {
      set twin $name
      set twin_drive $drive
    }
  }
  if {$twin ne "" && [signal_pins $twin] eq [signal_pins $cell]} {
    return $twin
  }
  return ""
}

# Find the clock delay buffer or buffer whose delay comes closest to a withdrawn delay cell's.
# The withdrawn cell is read from the installed Liberty, the candidates from the updated one.
proc delay_twin {cell installed updated} {
  lassign [intrinsic_delay $installed $cell] slew load target
  set twin ""
  set best_gap 0
  foreach name [concat [cell_names *__clkdlybuf4s*] [cell_names *__buf_*]] {
    lassign [intrinsic_delay $updated $name] other_slew other_load delay
    if {$other_slew != $slew || $other_load != $load} {
      utl::error FLW 944 "$name and $cell are tabulated from different slews or loads"
    }
    set gap [expr {abs($delay - $target)}]
    if {$twin eq "" || $gap < $best_gap} {
      set twin $name
      set best_gap $gap
    }
  }
  if {$twin ne ""} {
    utl::report [format "%s %.3f ns, closest %s %.3f ns" $cell $target $twin \
      [lindex [intrinsic_delay $updated $twin] 2]]
  }
  return $twin
}

# Put a new cell in an instance's place and under its name, with each pin on the net of the old
# pin that pin_map names for it, or of its namesake. The instance is made anew, since the timer
# crashes when swapMaster starts from a cell that the Liberty lacks.
proc rebuild_instance {inst master_name {pin_map {}}} {
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set new [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  foreach iterm [$new getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $pin_map $pin]} {
      set pin [dict get $pin_map $pin]
    }
    if {[dict exists $nets $pin]} {
      $iterm connect [dict get $nets $pin]
    }
  }
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus PLACED
  return [list $new $nets]
}

# Split a222oi, which has no stronger drive, into an and-or of pairs A and B and an a21oi that
# takes pair C. The a21oi keeps the instance's name and place; the and-or starts on the same spot
# and is legalized beside it.
proc split_a222oi {inst and_or output_stage} {
  set name [$inst getName]
  lassign [rebuild_instance $inst $output_stage {A1 C1 A2 C2 B1 {}}] stage nets
  set pair [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $and_or] ${name}_ab]
  set inner [odb::dbNet_create [ord::get_db_block] ${name}_ab_x]
  if {$pair eq "NULL" || $inner eq "NULL"} {
    utl::error FLW 945 "Cannot add ${name}_ab and its net ${name}_ab_x, a name is taken"
  }
  foreach iterm [$pair getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "X"} {
      $iterm connect $inner
    } elseif {[dict exists $nets $pin]} {
      $iterm connect [dict get $nets $pin]
    }
  }
  [$stage findITerm B1] connect $inner
  $pair setOrient [$stage getOrient]
  $pair setLocation {*}[$stage getLocation]
  $pair setPlacementStatus PLACED
  return $pair
}
