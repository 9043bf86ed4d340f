# Useful skew on the closed database
#
# The closure stage repairs setup to SETUP_SLACK_MARGIN at ss, but where no size or buffer on the data
# path helps, repair_timing leaves an endpoint under it, and rerouting then takes more. On r19 the end
# of the ratio unit's 24-bit carry chain, u_ratio/pair_low[24] (seven maj3_4 cells in a row into a
# sedfxtp_1 with 0.93 ns of setup time), read +0.305 ns after repair and +0.264 ns once rerouted,
# under the +0.3 ns that the plan keeps for the kit update, while the paths that the register launches
# had +0.80 ns. This stage gives each register that captures an endpoint under SKEW_MARGIN one clock
# buffer of its own at its clock pin, which delays its clock edge. A buffer stays only where, with it,
# the endpoint gains, the paths that the register launches keep SKEW_MARGIN at ss, the paths that it
# captures keep HOLD_SLACK_MARGIN of hold at both corners, and its clock pin keeps the closure's clock
# slew limit. Only the nets that a kept buffer touches are rerouted. Without a kept buffer the
# database is written unchanged.

source $::env(FLOW_TCL)/eco_cells.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set margin $::env(SKEW_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set buffer_cell $::env(SKEW_CELL)
# The closure stage's limit for the clock slew at a register pin at ss (eco.tcl)
set clock_slew_limit 0.22

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SKEW_START)
set block [ord::get_db_block]
if {![design_is_routed]} {
  utl::error FLW 960 "$::env(SKEW_START) is not routed"
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Read the start's extraction, then estimate the nets whose pins a buffer changed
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

proc worst {corner delay args} {
  set path [lindex [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path slack]]
}

proc worst_slacks {label} {
  set slacks [list [worst slow max] [worst slow min] [worst fast max] [worst fast min]]
  if {"" in $slacks} {
    utl::error FLW 961 "No path at some corner"
  }
  puts [format "%-24s %10.3f %10.3f %10.3f %10.3f  (setup slow, hold slow, setup fast, hold fast)" $label {*}$slacks]
  return $slacks
}

# The worst slack of a register's launch paths at ss, and of the hold of its captured paths at both
# corners
proc register_slacks {inst} {
  set data [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
  set launch [worst slow max -from [get_pins $inst/CLK]]
  set holds {}
  foreach corner {slow fast} {
    set hold [worst $corner min -to $data]
    if {$hold ne ""} {
      lappend holds $hold
    }
  }
  return [list $launch [expr {[llength $holds] ? [tcl::mathfunc::min {*}$holds] : ""}]]
}

set before [worst_slacks "start"]

# Registers with a clock pin CLK that capture an endpoint under the margin at ss
set registers [dict create]
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
  set pin [$path pin]
  if {[$pin is_top_level_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $registers $name]} {
    dict set registers $name [list [get_full_name $pin] [sta::time_sta_ui [$path slack]]]
  }
}
utl::report "[dict size $registers] registers capture endpoints under $margin ns at ss"

set kept {}
dict for {name entry} $registers {
  lassign $entry endpoint slack
  set inst [$block findInst $name]
  lassign [register_slacks $name] launch hold
  set leaf [[[$inst findITerm CLK] getNet] getName]
  set base [string map {/ _ [ _ ] _ $ _ \\ {}} $name]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  # insert_buffer needs an estimate of every net (EST-0104); the extraction is read again after it
  estimate_parasitics -placement
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${base}_skew -net_name ${base}_skewnet
  # insert_buffer appends a number to the names that it is given
  set net [[$inst findITerm CLK] getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [[$iterm getInst] getName]
    }
  }
  if {$buffer eq "" || [[[$block findInst $buffer] getMaster] getName] ne $buffer_cell} {
    utl::error FLW 962 "No $buffer_cell drives $name/CLK after insert_buffer"
  }
  $net setSigType CLOCK
  lappend estimated_nets $leaf [$net getName]
  read_extraction
  set new_slack [worst slow max -to [get_pins $endpoint]]
  lassign [register_slacks $name] new_launch new_hold
  set clock_slew [get_property [get_pins $name/CLK] slew_max]
  set reasons {}
  if {$new_slack <= $slack} {
    lappend reasons "the endpoint does not gain"
  }
  if {$new_launch ne "" && $new_launch < $margin} {
    lappend reasons "its launch paths fall under $margin ns"
  }
  if {$new_hold ne "" && $new_hold < $hold_margin} {
    lappend reasons "its hold falls under $hold_margin ns"
  }
  if {$clock_slew > $clock_slew_limit} {
    lappend reasons "its clock slew exceeds $clock_slew_limit ns"
  }
  set shown [lmap value [list $slack $new_slack $launch $new_launch $hold $new_hold $clock_slew] {
    expr {$value eq "" ? "none" : [format %.3f $value]}
  }]
  puts [format "%s, buffer %s: setup %s to %s ns, launch %s to %s, hold %s to %s, clock slew %s" $name $buffer {*}$shown]
  if {[llength $reasons]} {
    utl::report "Taking $buffer out again: [join $reasons {, }]"
    # remove_buffers with no instance takes out every buffer, the clock tree's too
    remove_buffers $buffer
    if {[$block findInst $buffer] ne "NULL"} {
      utl::error FLW 963 "$buffer was not removed"
    }
    set estimated_nets [lrange $estimated_nets 0 end-2]
    read_extraction
  } else {
    lappend kept $buffer [$net getName] $leaf
  }
}
set skewed [worst_slacks "with the buffers"]
utl::report "[expr {[llength $kept] / 3}] clock buffers kept"

if {[llength $kept]} {
  # Take out fill, route globally afresh, since the start's guides miss pins on some nets (as in the
  # closure stage), and follow the legalization incrementally
  remove_fillers
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  source $::env(FASTROUTE_TCL)
  source $::env(FLOW_TCL)/global_route_setup.tcl
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $reports/skew_congestion_start.rpt
  global_route -start_incremental

  # Legalize the buffers only, with every other cell locked in place
  set buffers [dict create]
  foreach {buffer net leaf} $kept {
    dict set buffers $buffer 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $buffers [$inst getName]]} {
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

  # Reroute the leaf nets and the buffers' nets, and the nets that ECO_REROUTE_NETS names, which the
  # router may otherwise rip up beside them without an access point (DRT-1231, see the closure stage)
  set touched [dict create]
  foreach {buffer net leaf} $kept {
    dict set touched $net 1
    dict set touched $leaf 1
  }
  foreach name $::env(ECO_REROUTE_NETS) {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 964 "ECO_REROUTE_NETS names $name, which is not a net"
    }
    dict set touched $name 1
  }
  set frozen_antennas [check_antennas]
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "Rerouting [dict size $touched] nets: [join [dict keys $touched] {, }]"
  global_route -end_incremental -congestion_report_file $reports/skew_congestion.rpt
  set route_args [list -output_drc $reports/skew_route_drc.rpt -output_maze $results/skew_maze.log \
    -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] > $frozen_antennas && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    utl::report "Repairing antennas, round [incr rounds]"
    repair_antennas
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    utl::error FLW 965 "Nets are left unrouted"
  }
  set violations [regexp -all -line {^\s*violation type:} [read_text $reports/skew_route_drc.rpt]]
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

# Time the result on its own extraction
if {[llength $kept]} {
  define_process_corner -ext_model_index 0 X
  foreach corner {slow fast} {
    extract_parasitics -ext_model_file $::env(ECO_RULES_[string toupper $corner])
    write_spef $results/skew_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $results/skew_$corner.spef
  }
  set after [worst_slacks "rerouted"]
} else {
  set after $skewed
}
puts [format "%-24s %10s %10s %10s %10s" "worst slack (ns)" "setup slow" "hold slow" "setup fast" "hold fast"]
foreach {label slacks} [list start $before "with the buffers" $skewed rerouted $after] {
  puts [format "%-24s %10.3f %10.3f %10.3f %10.3f" $label {*}$slacks]
}
