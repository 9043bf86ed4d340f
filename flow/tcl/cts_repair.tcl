# Repair after the clock tree

# Read the constraints again, so that port delays count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
