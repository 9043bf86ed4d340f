# Repeaters on the kit-update ECO's long nets
#
# The ECO's rounds repair slew by sizing drivers, by a buffer halfway to the far loads of a driver at its
# largest size, and by twins of a clock driver beside it. None of them shortens a clock wire, and a net
# that rerouting lengthened is seen only in the next round. On r19 the third round left five pins over
# the 0.75 ns slew limit at ss on two nets of about 0.32 pF each: a clock twin (clkbuf_8) 930 um from
# the clock repeater of FIR b2's MAC gate (0.85 ns), and a halfway buffer (buf_12) 540 um from the next
# long-wire buffer (0.95 ns). This step first sizes the driver of each such clock net up to clkbuf_16
# and gives the net the double spacing of the tree net that feeds it. It then puts one repeater halfway
# between the driver of each net still over the limit and that net's loads over 100 um away (clkbuf_16 on
# a clock net, buf_16 on others). It legalizes the changed cells alone, reroutes their nets and fills
# again. Without such a net the database is written unchanged.
#
# Sizing comes first on a clock net because a repeater adds a stage to one branch of the tree. On r19 a
# clkbuf_16 repeater on the twin's net put FIR b2's MAC registers 0.59 ns after the mean clock arrival of
# the port registers at ss, over the 0.5 ns allowed. The rule matters as much as the size. Rerouted
# without it, the twin's net ran on met1 and met2 and still reached 0.76 ns at the far end. With the rule
# the global router kept it on met3 and met4, and it reached 0.51 ns.

source $::env(FLOW_TCL)/eco_cells.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
# The slew limit of the common constraints' set_max_transition, as in eco.tcl
set slew_limit 0.75

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(REPEATER_START)
set block [ord::get_db_block]
if {![design_is_routed]} {
  utl::error FLW 970 "$::env(REPEATER_START) is not routed"
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

set estimated_nets {}
proc read_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/eco_frozen_$corner.spef
  }
  foreach name $::estimated_nets {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}
read_extraction

proc worst_slacks {label} {
  set slacks {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        utl::error FLW 971 "No $delay path at corner $corner"
      }
      lappend slacks [sta::time_sta_ui [$path slack]]
    }
  }
  puts [format "%-24s %10.3f %10.3f %10.3f %10.3f  (setup slow, hold slow, setup fast, hold fast)" $label {*}$slacks]
  return $slacks
}

# Nets with a standard-cell pin over the slew limit; SRAM pins keep their own Liberty limits, which
# sign-off replaces by the constraints'
proc slow_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line] || ![regexp {^\s*(\S+)\s} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set nets [[$iterm getNet] getName] 1
  }
  return [dict keys $nets]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set before [worst_slacks "start"]
set nets [slow_nets]
utl::report "[llength $nets] nets with a standard-cell pin over $slew_limit ns at ss: [join $nets {, }]"

# Size up the clock buffers that drive those nets
set clock_driver sky130_fd_sc_hd__clkbuf_16
set resized {}
foreach name $nets {
  set net [$block findNet $name]
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {__clkbuf_(\d+)$} $master -> drive] && $drive < 16} {
      replace_cell [$driver getName] $clock_driver
      lappend resized [$driver getName]
      utl::report "[$driver getName] ($master) sized up to $clock_driver on $name"

      # Give the net the rule of the tree net that feeds its driver (double spacing), which also keeps
      # its reroute on met3 and met4
      set rule [[[$driver findITerm A] getNet] getNonDefaultRule]
      if {$rule ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
        $net setNonDefaultRule $rule
        utl::report "$name takes the rule [$rule getName] of [[[$driver findITerm A] getNet] getName]"
      }
    }
  }
}
if {[llength $resized]} {
  read_extraction
  set nets [slow_nets]
  utl::report "[llength $nets] nets over the limit after sizing: [join $nets {, }]"
}

set dbu [$block getDbUnitsPerMicron]
set kept {}
set jobs {}
foreach name $nets {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::report "$name has no cell driver, left as it is"
    continue
  }
  lassign [center $driver] driver_x driver_y
  set far {}
  set xs 0
  set ys 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [center [$iterm getInst]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 100 * $dbu} {
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr xs $x
      incr ys $y
    }
  }
  if {![llength $far]} {
    utl::report "$name has no load over 100 um from its driver, left as it is"
    continue
  }
  set count [llength $far]
  set x [expr {($driver_x + $xs / $count) / (2.0 * $dbu)}]
  set y [expr {($driver_y + $ys / $count) / (2.0 * $dbu)}]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  lappend jobs [list $name $far $x $y $clock]
}

# insert_buffer needs an estimate of every net (EST-0104); the extraction is read again after it
estimate_parasitics -placement
foreach job $jobs {
  lassign $job name far x y clock
  set cell [expr {$clock ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_16"}]
  set base [string map {/ _ [ _ ] _ $ _ \\ {}} $name]
  insert_buffer -buffer_cell $cell -load_pins $far -location [list $x $y] -buffer_name ${base}_rep -net_name ${base}_repnet
  # insert_buffer appends a number to the names that it is given
  set new_net [[sta::sta_to_db_pin [lindex $far 0]] getNet]
  set repeater ""
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set repeater [[$iterm getInst] getName]
    }
  }
  if {$repeater eq "" || [[[$block findInst $repeater] getMaster] getName] ne $cell} {
    utl::error FLW 972 "No $cell drives the far loads of $name after insert_buffer"
  }
  if {$clock} {
    $new_net setSigType CLOCK
  }
  lappend estimated_nets $name [$new_net getName]
  lappend kept $repeater [$new_net getName] $name
  utl::report [format "%d loads of %s on %s (%s) at %.0f %.0f" [llength $far] $name $repeater $cell $x $y]
}
read_extraction
set repeated [worst_slacks "with the repeaters"]

if {[llength $kept] || [llength $resized]} {
  # Take out fill, route globally afresh, since the start's guides miss pins on some nets (as in the
  # ECO's rounds), and follow the legalization incrementally
  remove_fillers
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  source $::env(FASTROUTE_TCL)
  source $::env(FLOW_TCL)/global_route_setup.tcl
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $reports/repeater_congestion_start.rpt
  global_route -start_incremental

  # Legalize the repeaters and the resized drivers only, with every other cell locked in place
  set repeaters [dict create]
  foreach {repeater net driven} $kept {
    dict set repeaters $repeater 1
  }
  foreach name $resized {
    dict set repeaters $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $repeaters [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(FLOW_TCL)/padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  foreach {repeater net driven} $kept {
    dict set touched $net 1
    dict set touched $driven 1
  }
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  set frozen_antennas [check_antennas]
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "Rerouting [dict size $touched] nets: [join [dict keys $touched] {, }]"
  global_route -end_incremental -congestion_report_file $reports/repeater_congestion.rpt
  set route_args [list -output_drc $reports/repeater_route_drc.rpt -output_maze $results/repeater_maze.log \
    -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] > $frozen_antennas && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    utl::report "Repairing antennas, round [incr rounds]"
    repair_antennas
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    utl::error FLW 973 "Nets are left unrouted"
  }
  set violations [regexp -all -line {^\s*violation type:} [read_text $reports/repeater_route_drc.rpt]]
  puts "routing violations left $violations, antenna violations [check_antennas], before $frozen_antennas"
  filler_placement $::env(FILL_CELLS)
  if {$::env(USE_FILL)} {
    density_fill -rules $::env(FILL_CONFIG)
  }
  global_connect
  check_placement
}

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
write_verilog $results/6_1_fill.v

# Time the result on its own extraction with the updated rules
if {[llength $kept] || [llength $resized]} {
  define_process_corner -ext_model_index 0 X
  foreach corner {slow fast} {
    extract_parasitics -ext_model_file $::env(ECO_RULES_[string toupper $corner])
    write_spef $results/repeater_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $results/repeater_$corner.spef
  }
  set after [worst_slacks "rerouted"]
} else {
  set after $repeated
}
set left [slow_nets]
puts "nets with a standard-cell pin over the slew limit after the step: [llength $left] [join $left {, }]"
puts [format "%-24s %10s %10s %10s %10s" "worst slack (ns)" "setup slow" "hold slow" "setup fast" "hold fast"]
foreach {label slacks} [list start $before "with the repeaters" $repeated rerouted $after] {
  puts [format "%-24s %10.3f %10.3f %10.3f %10.3f" $label {*}$slacks]
}
