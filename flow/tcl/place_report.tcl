# Placement timing report

# Report the slack and the worst endpoints at the slow corner
estimate_parasitics -placement
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
