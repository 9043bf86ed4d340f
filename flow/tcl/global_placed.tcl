# After global placement

source $::env(FLOW_TCL)/pin_strips.tcl
source $::env(FLOW_TCL)/blocked_taps.tcl
source $::env(FLOW_TCL)/sram_capture.tcl
source $::env(FLOW_TCL)/scan_stitch.tcl
source $::env(FLOW_TCL)/place_report.tcl
