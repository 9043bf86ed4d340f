# Timing model of one corner

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

# Read the corner's cells and the SRAMs, whose typical view serves every corner
read_liberty $::env(CELL_LIBS)/sky130_fd_sc_hd__$corner.lib
foreach sram [glob $::env(KIT_DIR)/*.lib] {
  read_liberty $sram
}

# Read the routed block and the corner's parasitics
read_db $::env(FINAL_ODB)
read_spef $views/if_detector_$corner.spef

# Stop on a cell with signal pins that the Liberty lacks. OpenSTA times through such a cell as through
# nothing, with a warning only, which a withdrawn cell left in an ECO database would give.
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  dict lappend used [[$inst getMaster] getName] [$inst getName]
}
set unknown 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![dict exists $used $name] || [sta::find_liberty_cell $name] ne "NULL"} continue
    set signal_pins [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] ni {POWER GROUND}}}]
    if {1 in $signal_pins} {
      set instances [dict get $used $name]
      puts "No Liberty cell $name, for [llength $instances] instances such as [lindex $instances 0]"
      incr unknown
    }
  }
}
if {$unknown} {
  utl::error FLW 977 "$unknown cells of $::env(FINAL_ODB) are not in $::env(CELL_LIBS) or the SRAM views"
}
utl::report "The block uses [dict size $used] masters, and each with signal pins has a Liberty cell"

# Stop on a driven net that the SPEF leaves out. Drivers without a net or a load have no parasitics.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set report [utl::redirectStringEnd]
set unannotated 0
set missing 0
foreach line [split $report "\n"] {
  if {![string match " *" $line]} continue
  incr unannotated
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } else {
    set net [[sta::sta_to_db_port [get_ports $name]] getNet]
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "No parasitics: [$net getName]"
    incr missing
  }
}
utl::report "$unannotated drivers have no parasitics, $missing of them with a load"
if {$missing} {
  utl::error FLW 971 "The $corner parasitics leave out $missing driven nets"
}

# Read the func constraints with propagated clocks, without their driving cells and output loads, and stop
# on any warning. The model would count a clock port's driving cell into every arc. It also takes each
# output's arrival with the load in place and then adds the load along its table's axis, so the load
# would count twice at the top (r11 at ss, 12 to 106 ps high). OpenSTA cannot remove either once it is set,
# so both commands do nothing while the file is read.
set ::clock_tree_built 1
set skipped {set_drive_cell_cmd set_port_ext_pin_cap}
foreach command $skipped {
  rename ::sta::$command ::sta::${command}_kept
  proc ::sta::$command {args} {}
}
utl::redirectStringBegin
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set messages [utl::redirectStringEnd]
foreach command $skipped {
  rename ::sta::$command {}
  rename ::sta::${command}_kept ::sta::$command
}
puts $messages
if {[regexp {WARNING|ERROR} $messages]} {
  utl::error FLW 972 "The func constraints gave warnings"
}

# Stop on a second corner, or on a driving cell or a load that is left
if {[llength [sta::scenes]] != 1} {
  utl::error FLW 975 "The $corner model needs a session with one corner, this one has [llength [sta::scenes]]"
}
set written [file join $views if_detector_${corner}_model.sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set constraints [read $stream]
close $stream
file delete $written
foreach command {set_driving_cell set_load} {
  if {[regexp "(^|\n)$command " $constraints]} {
    utl::error FLW 976 "The $corner model's constraints still hold $command"
  }
}
utl::report "One corner loaded, $corner, with no driving cell and no output load set"

# Report the session's timing
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# Write the model
write_timing_model -library_name if_detector_$corner -cell_name if_detector $views/if_detector_$corner.lib
