# Routed-database ECO

# With ECO_KIT set it applies the kit update; without, it is the frozen flow's closure stage, which
# repairs the routed design on its extracted parasitics with the installed kit.
source $::env(FLOW_TCL)/eco_cells.tcl
set kit [expr {[info exists ::env(ECO_KIT)] ? $::env(ECO_KIT) : ""}]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set routed [expr {![info exists ::env(ECO_UNROUTED)] || !$::env(ECO_UNROUTED)}]
set started [clock seconds]

proc step {text} {
  puts [format "ECO %5.1f min  %s" [expr {([clock seconds] - $::started) / 60.0}] $text]
}

# Fill and taps are not counted or compared, since fill is removed and placed again
proc counted {inst} {
  expr {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}}
}

proc net_terms {} {
  set terms [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend members {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set terms [$net getName] [lsort $members]
  }
  return $terms
}

proc electrical {} {
  puts "max slew violations [sta::max_slew_violation_count], max capacitance [sta::max_capacitance_violation_count]"
}

# Standard-cell pins over the constraints' slew limit. SRAM pins are left out, since they keep their
# Liberty's own limits (0.04 ns on the address pins), which sign-off replaces by the constraints'.
proc cell_slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set misses 0
  foreach line [split $report "\n"] {
    if {[string match "*VIOLATED*" $line] && [regexp {^\s*(\S+)\s} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        incr misses
      }
    }
  }
  return $misses
}

# Read the frozen wiring's extraction over the estimates, then estimate again the nets whose pins an
# edit here changed, since the extraction holds their old wiring
set estimated_nets {}
proc read_frozen_extraction {} {
  if {$::routed} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::results/eco_frozen_$corner.spef
    }
  }
  foreach name $::estimated_nets {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}

proc worst_slacks {label} {
  set slacks {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        utl::error FLW 950 "No $delay path at corner $corner"
      }
      lappend slacks [sta::time_sta_ui [$path slack]]
    }
  }
  puts [format "%-34s %10.3f %10.3f %10.3f %10.3f  (setup slow, hold slow, setup fast, hold fast)" $label {*}$slacks]
  return $slacks
}

# Count what differs from the frozen design. A withdrawn instance counts as replaced whatever size
# it ends at, and the and-or cell that a split adds counts with its replacement. The limit covers
# the rest: instances that repair resized, added or removed, over the frozen design's instances
# other than fill and taps.
proc count_changes {} {
  set counts [dict create replaced 0 split 0 resized 0 added 0 removed 0]
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![counted $inst]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {[dict exists $::counted_from $name]} {
      set master [lindex [dict get $::counted_from $name] 0]
      if {$master in $::withdrawn} {
        dict incr counts replaced
      } elseif {$master ne [[$inst getMaster] getName]} {
        dict incr counts resized
      }
    } elseif {[dict exists $::all_split_parts $name]} {
      dict incr counts split
    } else {
      dict incr counts added
    }
  }
  dict for {name place} $::counted_from {
    if {![dict exists $present $name]} {
      dict incr counts removed
    }
  }
  set changed [expr {[dict get $counts resized] + [dict get $counts added] + [dict get $counts removed]}]
  dict set counts percent [expr {100.0 * $changed / [dict size $::counted_from]}]
  return $counts
}

proc check_limit {counts} {
  dict with counts {
    puts [format "replaced %d (and-or cells of splits %d), resized %d, added %d, removed %d: %.2f%% of %d instances" \
      $replaced $split $resized $added $removed $percent [dict size $::counted_from]]
  }
  if {$::env(ECO_LIMIT_PCT) ne "" && [dict get $counts percent] >= $::env(ECO_LIMIT_PCT)} {
    utl::error FLW 951 [format "The ECO changes or adds %.2f%% of the instances, the limit is %s%%" \
      [dict get $counts percent] $::env(ECO_LIMIT_PCT)]
  }
}

# Read the Liberty at both corners
step "reading the Liberty"
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# Stop if a withdrawn cell could still be chosen
set withdrawn {}
if {$kit ne ""} {
  set withdrawn [split [string trim [read_text $kit/withdrawn.txt]] \n]
}
foreach cell $withdrawn {
  if {[llength [get_lib_cells -quiet $cell]]} {
    utl::error FLW 952 "$cell is withdrawn but is in the Liberty that was read"
  }
}

# Read the routed design with its constraints and the layer RC
step "reading $::env(ECO_START)"
read_db $::env(ECO_START)
set block [ord::get_db_block]
if {$routed && ![design_is_routed]} {
  utl::error FLW 953 "$::env(ECO_START) is not routed; set ECO_UNROUTED=1 for a trial on a placed database"
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_dont_use $::env(DONT_USE_CELLS)
# The slew limit of the common constraints' set_max_transition
set sdc_slew_limit 0.75

# Record the frozen design's cells, places and connections
set start [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[counted $inst]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
set start_terms [net_terms]
step "[dict size $start] instances, [dict size $macros] macros, [dict size $start_terms] signal nets"

# Count changes from the frozen design, which a second round reads from the first round's list
set frozen_list $results/eco_frozen_list.txt
if {[info exists ::env(ECO_SECOND_ROUND)] && $::env(ECO_SECOND_ROUND)} {
  lassign [read_text $frozen_list] counted_from first_split_parts
} else {
  set counted_from $start
  set first_split_parts {}
}

# Count the frozen wiring's antenna violations, which repair after rerouting need not go below
if {$routed} {
  set frozen_antennas [check_antennas]
}

# Take out fill cells and metal fill
remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# Route globally afresh, and let global routing follow the edits, since the frozen guides miss
# pins on some nets. The detailed router later rewires only the nets whose wires are taken off.
if {$routed} {
  step "routing globally"
  source $::env(FASTROUTE_TCL)
  source $::env(FLOW_TCL)/global_route_setup.tcl
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $reports/eco_congestion_start.rpt
  global_route -start_incremental
}

set split_parts [dict create]
set replacement [dict create]
if {$kit ne ""} {
  # Choose a replacement for every withdrawn cell in use
  step "choosing replacements from the updated Liberty"
  set fast_updated [lindex $::env(FAST_LIB_FILES) 0]
  set fast_installed $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[file tail $fast_updated]
  set installed_text [read_text $fast_installed]
  set updated_text [read_text $fast_updated]
  set in_use [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $withdrawn} {
      dict lappend in_use $master $inst
    }
  }
  set replacement [dict create]
  set unmapped {}
  foreach cell [lsort [dict keys $in_use]] {
    if {[regexp {__dly(gate|metal)} $cell]} {
      set twin [delay_twin $cell $installed_text $updated_text]
    } else {
      set twin [drive_twin $cell]
    }
    if {$twin eq "" && [string match *__a222oi_1 $cell]} {
      set twin split
    }
    if {$twin eq ""} {
      lappend unmapped $cell
    }
    dict set replacement $cell $twin
  }
  if {[llength $unmapped]} {
    utl::error FLW 954 "No rule maps the withdrawn cells [join $unmapped {, }]"
  }

  # Swap each withdrawn instance for its replacement
  set and_or [lindex [lsort -dictionary [cell_names *__a22o_*]] 0]
  set output_stage [drive_twin [lindex [cell_names *__a21oi_1] 0]]
  set split_parts [dict create]
  dict for {cell instances} $in_use {
    set twin [dict get $replacement $cell]
    foreach inst $instances {
      if {$twin eq "split"} {
        dict set split_parts [[split_a222oi $inst $and_or $output_stage] getName] 1
      } else {
        rebuild_instance $inst $twin
      }
    }
    puts [format "  %-34s %-34s %5d" $cell [expr {$twin eq "split" ? "$and_or + $output_stage" : $twin}] [llength $instances]]
  }
}

set all_split_parts [dict merge [dict create {*}$first_split_parts] $split_parts]
if {!([info exists ::env(ECO_SECOND_ROUND)] && $::env(ECO_SECOND_ROUND))} {
  set list_file [open $frozen_list w]
  puts $list_file [list $counted_from $all_split_parts]
  close $list_file
}

# Estimate every net from its placement, then read the frozen wiring's extraction over it, so that
# the nets that the split and repair make keep an estimate. On the extraction alone repair sized new
# repeaters for bare pins (r08: buf_1 on 0.13 pF once routed, 1.2 ns lost at ss). Estimates from the
# global routes give many frozen nets no wire here, and repair stops on them (RSZ-0074).
estimate_parasitics -placement
read_frozen_extraction

# Time the swapped design before repair
step "timing the swapped design"
set before [worst_slacks "after swap"]
electrical

# Repair the clock slew at register and SRAM clock pins, which repair leaves alone. Sign-off holds
# them to 150 ps at tt; at ss the same pins read about 1.6 times as much (r11: 218 ps at tt, 353 ps at
# ss). A clock buffer below clkbuf_16 that drives a pin over 0.22 ns at ss is sized up, and pins still
# over then get a repeater at their centre.
proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}
proc pin_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set clock_slew_limit 0.22
set slow_pins [slow_clock_pins $clock_slew_limit]
step "[llength $slow_pins] clock pins over $clock_slew_limit ns at the slow corner"
set strong [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach pin $slow_pins {
  set driver [pin_driver $pin]
  if {$driver ne "" && [regexp {__clkbuf_(\d+)$} [[$driver getMaster] getName] -> drive] && $drive < 16} {
    utl::report "Sizing up [$driver getName] for [get_full_name $pin]"
    $driver swapMaster $strong
  }
}
set slow_pins [slow_clock_pins $clock_slew_limit]

# insert_buffer needs an estimate of every net (EST-0104); the extraction is read again after it
estimate_parasitics -placement
set groups [dict create]
foreach pin $slow_pins {
  set driver [pin_driver $pin]
  if {$driver ne ""} {
    dict lappend groups [$driver getName] $pin
  }
}
dict for {driver pins} $groups {
  set xs 0
  set ys 0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    incr xs $x
    incr ys $y
  }
  set count [llength $pins]
  set base [string map {/ _ [ _ ] _ $ _ \\ {}} [get_full_name [lindex $pins 0]]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pins \
    -location [list [expr {$xs / $count / 1000.0}] [expr {$ys / $count / 1000.0}]] \
    -buffer_name ${base}_slewrep -net_name ${base}_slewnet
  lappend estimated_nets ${base}_slewnet [[[sta::sta_to_db_pin [get_pins $driver/X]] getNet] getName]
  utl::report "$count clock pins of $driver on a repeater, first [get_full_name [lindex $pins 0]]"
}
foreach net [$block getNets] {
  if {[string match *_slewnet* [$net getName]]} {
    $net setSigType CLOCK
  }
}
read_frozen_extraction

# Split the clock nets whose loads read over the constraints' slew limit. A split moves the arrival at
# every load of the net, which the tree builder balanced: on r12c, splitting at repair's 20% margin also
# split u_front_end/delaynet_4_core_clk (0.663 ns), and the FIR history write registers behind it then
# clocked 0.2 to 0.45 ns earlier against their SRAM clocks (-0.496 ns at ss against the plan's 0.3). At
# 5% below the limit the kit-update ECO of r12e (eco6) split the same net at 0.716 ns in its second
# round and left FIR a2's history registers at -0.543 ns. The closure's extraction read the clock trunk
# within 1 ps of sign-off's on r12c, and r12e's only split net read 0.780 ns.
set trunk_slew_limit $sdc_slew_limit
step "splitting clock nets over $trunk_slew_limit ns"
source $::env(FLOW_TCL)/clock_trunk_split.tcl
lappend estimated_nets {*}[split_clock_trunks $trunk_slew_limit {estimate_parasitics -placement; read_frozen_extraction}]

step "trimming the SRAM clocks"
source $::env(FLOW_TCL)/sram_clock_trim.tcl
trim_sram_clocks $trunk_slew_limit
step "buffering SRAM outputs over their capacitance limit"
source $::env(FLOW_TCL)/long_net_buffers.tcl
set long_jobs [long_net_jobs]

# Buffering and repair need an estimate of every new net (EST-0104); the extraction is read again over it
estimate_parasitics -placement
lappend estimated_nets {*}[buffer_long_nets $long_jobs]
read_frozen_extraction

# Repair slew and capacitance to the given margin, then setup and hold at both corners, with the
# moves that ECO_TIMING_ARGS leaves
step "repairing"
set design_args {}
foreach {variable flag} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend design_args $flag $::env($variable)
  }
}
# Leave the nets into SRAM inputs as placed. The run-time Liberty holds the address pins to 0.15 ns,
# and on r11 repair added buffers to them that legalization could only put at the middle channel's
# mouth, 150 um from the pins, which gave 1.6 ns of slew at ss against sign-off's 0.75 ns.
set sram_net_names [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set sram_net_names [[$iterm getNet] getName] 1
    }
  }
}
set sram_nets [lmap name [dict keys $sram_net_names] {sta::find_net $name}]
utl::report "[llength $sram_nets] nets into SRAM inputs left as placed"
set_dont_touch $sram_nets
repair_design {*}$design_args -match_cell_footprint -verbose
# Where ECO_FREE_DESIGN_REPAIR is 1, repair what is left of slew and capacitance with any size and with
# buffers. Within its footprint a drive-1 scan flop has no larger size: on the kit-update ECO of r11b,
# a sedfxtp_1 drove the drive-2 twin of a withdrawn cell, with twice its input capacitance, at 1.21 ns
# of slew at ss against 0.75.
if {[info exists ::env(ECO_FREE_DESIGN_REPAIR)] && $::env(ECO_FREE_DESIGN_REPAIR) eq "1"} {
  repair_design {*}$design_args -verbose
}

# Size up the drivers of standard-cell pins still over the slew limit less the repair margin. With
# extracted parasitics repair_design left 7 such nets unrepaired on the ECO of r11b, each driven by a
# drive-1 scan flop, and on r12c's closure a clkbuf_8 long-wire repeater drove 450 um of wire to a
# result FIFO register at 0.766 ns at ss against 0.75. SRAM pins keep their own Liberty limits (0.04 ns
# on the address pins), which no driver meets, and are left out.
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] && $::env(SLEW_MARGIN) ne "" ? $::env(SLEW_MARGIN) : 0}]
set slew_limit_margin [expr {$sdc_slew_limit * (1.0 - $slew_margin / 100.0)}]
set_max_transition $slew_limit_margin [current_design]
proc pin_driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
}
for {set round 1} {$round <= 2} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set driver [pin_driver $pin]
    if {$driver ne "" && ![[$driver getMaster] isBlock] && ![$driver isDoNotTouch]} {
      dict set drivers [$driver getName] $driver
    }
  }
  set sized 0
  set largest {}
  dict for {driver_name driver} $drivers {
    if {![regexp {^(.*)_(\d+)$} [[$driver getMaster] getName] -> base size]} {
      continue
    }
    set done 0
    foreach larger {2 4 6 8 12 16} {
      set master [[ord::get_db] findMaster ${base}_$larger]
      if {$larger > $size && $master ne "NULL" && [llength [get_lib_cells -quiet [$master getName]]]
          && ![llength [lmap pattern $::env(DONT_USE_CELLS) {expr {[string match $pattern [$master getName]] ? 1 : [continue]}}]]} {
        utl::report "Sizing up $driver_name from [[$driver getMaster] getName] to [$master getName]"
        $driver swapMaster $master
        incr sized
        set done 1
        break
      }
    }
    if {!$done} {
      lappend largest $driver
    }
  }

  # A driver already at its largest size gets a buffer halfway to its loads over the limit that lie over
  # 100 um away, since their wire's resistance sets their slew. On the ECO of r12c a clkbuf_16 read 0.53
  # ns at its output and 0.87 ns at a load 500 um away, and on r12d's closure a buf_16 long-wire
  # repeater read 0.785 ns at the next one.
  set halfway 0
  set dbu [$block getDbUnitsPerMicron]
  set jobs {}
  foreach driver $largest {
    set output [[pin_driver_output $driver] getNet]
    # Clock nets keep the tree's own cells; the clock split above serves them
    if {[$output getSigType] eq "CLOCK"} {
      continue
    }
    lassign [trunk_center $driver] driver_x driver_y
    set far_pins {}
    set xs 0
    set ys 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [trunk_center [$iterm getInst]] x y
      if {[get_property $pin slew_max] > $slew_limit_margin && abs($x - $driver_x) + abs($y - $driver_y) > 100 * $dbu} {
        lappend far_pins $pin
        incr xs $x
        incr ys $y
      }
    }
    if {[llength $far_pins]} {
      set count [llength $far_pins]
      lappend jobs [list $driver [$output getName] $far_pins [expr {($driver_x + $xs / $count) / (2.0 * $dbu)}] \
        [expr {($driver_y + $ys / $count) / (2.0 * $dbu)}]]
    }
  }
  if {[llength $jobs]} {
    # insert_buffer needs an estimate of every net (EST-0104); the extraction is read again after it
    estimate_parasitics -placement
    foreach job $jobs {
      lassign $job driver output far_pins x y
      set base [string map {/ _ [ _ ] _ $ _ \\ {}} [$driver getName]]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $far_pins -location [list $x $y] \
        -buffer_name ${base}_halfway -net_name ${base}_halfnet
      lappend estimated_nets $output ${base}_halfnet
      utl::report [format "%d loads of %s on a buffer halfway, at %.0f %.0f" [llength $far_pins] [$driver getName] $x $y]
      incr halfway
    }
    read_frozen_extraction
  }
  utl::report "Slew round $round: [dict size $drivers] drivers of pins over $slew_limit_margin ns, $sized sized up, $halfway buffered halfway"
  if {!$sized && !$halfway} {
    break
  }
}
set_max_transition $sdc_slew_limit [current_design]
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  {*}$::env(ECO_TIMING_ARGS) -match_cell_footprint -verbose
unset_dont_touch $sram_nets
set repaired [worst_slacks "after repair"]
electrical
check_limit [count_changes]

# Tap the row stretches without a tap, then legalize only new and resized cells and those
# that a tap displaced, with every other cell locked in place
source $::env(FLOW_TCL)/row_taps.tcl
set displaced [tap_row_stretches]
step "legalizing the new and resized cells"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name] && $name ni $displaced
      && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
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

# Stop if an SRAM moved
dict for {name place} $macros {
  set inst [$block findInst $name]
  if {[list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
    utl::error FLW 956 "Macro $name moved from $place"
  }
}

if {$routed} {
  # Take the wiring off every net whose pins changed or moved
  set touched [dict create]
  dict for {net members} [net_terms] {
    if {![dict exists $start_terms $net] || [dict get $start_terms $net] ne $members} {
      dict set touched $net 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![counted $inst] || ([dict exists $start $name] && [dict get $start $name]
        eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  # Take the wiring off the nets that ECO_REROUTE_NETS names as well. The router rips up frozen nets
  # near the rerouted ones, and stops (DRT-1231) where such a net has a pin without an access point;
  # routed again in the same session, r09 then stalled at 17,000 shorts, and routed from the start
  # with that net unwired it converged.
  if {[info exists ::env(ECO_REROUTE_NETS)]} {
    foreach name $::env(ECO_REROUTE_NETS) {
      if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 958 "ECO_REROUTE_NETS names $name, which is not a net"
      }
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  step "rerouting [dict size $touched] nets"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  # Time the legalized design before detailed routing, with each net to reroute estimated from its
  # placement and the rest still extracted. Estimates from the global routes give many frozen nets
  # no wire at all here.
  foreach name [dict keys $touched] {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  set legalized [worst_slacks "after legalizing"]
  electrical

  # Route in detail, and repair antennas as the flow does while there are more than before
  set route_args [list -output_drc $reports/eco_route_drc.rpt -output_maze $results/eco_maze.log \
    -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] > $frozen_antennas && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    step "repairing antennas, round [incr rounds]"
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $reports/eco_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 957 "The ECO left nets unrouted"
  }
  # Report what the router left, which the frozen wiring may already have had; sign-off judges it
  set violations [regexp -all -line {^\s*violation type:} [read_text $reports/eco_route_drc.rpt]]
  puts "routing violations left $violations, antenna violations [check_antennas], frozen $frozen_antennas"

  # Fill the rows and the metal again
  step "filling"
  filler_placement $::env(FILL_CELLS)
  if {$::env(USE_FILL)} {
    density_fill -rules $::env(FILL_CONFIG)
  }
}
global_connect
check_placement

# Write the database and constraints that the flow's report and GDS steps read
set stem [expr {$routed ? "6_1_fill" : "eco_unrouted"}]
step "writing $results/$stem.odb"
write_db $results/$stem.odb
write_sdc -no_timestamp $results/$stem.sdc
write_verilog $results/$stem.v

# Time the result with the updated rules
step "timing the result"
if {$routed} {
  define_process_corner -ext_model_index 0 X
  foreach corner {slow fast} {
    extract_parasitics -ext_model_file $::env(ECO_RULES_[string toupper $corner])
    write_spef $results/eco_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $results/eco_$corner.spef
  }
} else {
  estimate_parasitics -placement
}
set after [worst_slacks "after the ECO"]
electrical
set result [open $results/eco_result.txt w]
set slew_misses [cell_slew_misses]
puts "standard-cell pins over the slew limit: $slew_misses"
puts $result "$after $slew_misses [sta::max_capacitance_violation_count]"
close $result

# Report counts and slack, and stop on any withdrawn instance or a change over the limit
set counts [count_changes]
puts [format "%-24s %12s %12s %12s %12s" "worst slack (ns)" "setup slow" "hold slow" "setup fast" "hold fast"]
set rows [list "after swap, no repair" $before "after repair" $repaired]
if {$routed} {
  lappend rows "after legalizing" $legalized
}
foreach {label slacks} [list {*}$rows "after the ECO" $after] {
  puts [format "%-24s %12.3f %12.3f %12.3f %12.3f" $label {*}$slacks]
}
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $withdrawn} {
    puts "withdrawn cell left: [$inst getName] [[$inst getMaster] getName]"
    incr left
  }
}
if {$left} {
  utl::error FLW 959 "$left withdrawn instances are left"
}
check_limit $counts
step "done"
