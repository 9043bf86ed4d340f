# After the first repair of the placed design: long wires, then the placement timing report

source $::env(FLOW_TCL)/long_wires.tcl
source $::env(FLOW_TCL)/place_report.tcl
