# Antenna repair after global routing

# The margin leaves room for the detailed router's longer wires, which a repair at the limit does not.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
