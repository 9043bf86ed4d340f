# Setup slack at ss with given extraction rules

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram [glob $::env(KIT_DIR)/*.lib] {
  read_liberty $sram
}
read_db $::env(FINAL_ODB)

# Extract with the given rules, and time with what was extracted
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# Count the drivers of loaded nets that have no parasitics. Tie cells, the tree's dummy loads and
# unused SRAM outputs drive nets without loads, which carry no timing.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+/\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq ""} {
    puts "unannotated driver $name, not found again"
    incr unannotated
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    puts "unannotated driver $name"
    incr unannotated
  }
}
puts "unannotated loaded drivers $unannotated"

# Read the constraints once the wires are there, since port delays count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

# Report the worst setup paths
report_checks -path_delay max -group_path_count 5 -format end
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts "worst setup slack [sta::format_time [$path slack] 3]"
puts "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 3]"
