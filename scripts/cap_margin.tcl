# Setup slack at ss with given extraction rules

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram [glob $::env(KIT_DIR)/*.lib] {
  read_liberty $sram
}
read_db $::env(FINAL_ODB)

# Time the built tree in the functional mode
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

# Extract with the given rules, then report the worst setup paths
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
report_checks -path_delay max -group_path_count 5 -format end
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts "worst setup slack [sta::format_time [$path slack] 3]"
puts "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 3]"
