# Placed design

source $::env(FLOW_TCL)/place_report.tcl

# Stop on a supply that does not reach every placed cell and macro
foreach name {VDD VSS} {
  check_power_grid -net $name
}
