# Global routing set-up

source $::env(FLOW_TCL)/padding.tcl

# Reserve part of each layer for the detailed router, most on met1 and met2, where the cell pins and
# rails take tracks that the global router does not see
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
