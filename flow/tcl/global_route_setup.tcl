# Global routing set-up

source $::env(FLOW_TCL)/padding.tcl

# Reserve part of each layer for the detailed router, most on met1 and met2, where the cell pins and
# rails take tracks that the global router does not see. With 0.20 on met2 and 0.10 on met3 and
# met4, r10 kept 20 overflowing gcells after 100 rounds, one track over in each, at the mouths of the
# channel between the NCO table and the coefficient SRAM; with 0.15 and 0.05 on met2 and met3, one
# vertical track at the channel's north mouth. Less reserve only in that region (a region adjustment)
# left every gcell there without capacity.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
