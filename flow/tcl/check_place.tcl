# Placed design checks

set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Read the placed design at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} library {ss_100C_1v60 ff_n40C_1v95} {
  read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$library.lib
  foreach sram [glob $::env(KIT_DIR)/*.lib] {
    read_liberty -corner $corner $sram
  }
}
if {[info exists ::env(PLACED_ODB)]} {
  read_db $::env(PLACED_ODB)
} else {
  read_db $::env(BUILD_DIR)/placed.odb
}
source $platform/setRC.tcl

# Time the built tree once there is one
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}

# Read the constraints, and stop on any warning, such as a name that matches nothing
utl::redirectStringBegin
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set messages [utl::redirectStringEnd]
puts $messages
if {[regexp {WARNING|ERROR} $messages]} {
  utl::error FLW 920 "The $mode constraints gave warnings"
}

# Stop on unconstrained endpoints, unclocked registers, loops and missing port delays
utl::redirectStringBegin
check_setup -verbose
set messages [utl::redirectStringEnd]
puts $messages
if {[string trim $messages] ne ""} {
  utl::error FLW 921 "check_setup found faults in mode $mode"
}
utl::redirectStringBegin
report_checks -unconstrained -path_delay max -format end -group_path_count 1
set messages [utl::redirectStringEnd]
if {[regexp {unconstrained} $messages]} {
  puts $messages
  utl::error FLW 922 "Mode $mode has unconstrained paths"
}

# Report slack and the worst endpoints
estimate_parasitics -placement
report_wns
report_tns
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    puts "worst slack $corner $delay [sta::format_time [$path slack] 3]"
  }
}
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min -group_path_count 10 -format end
}
report_checks -path_delay min -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
