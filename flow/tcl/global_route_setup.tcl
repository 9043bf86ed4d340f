# Global routing set-up

source $::env(FLOW_TCL)/padding.tcl

# Reserve part of each layer for the detailed router, most on met1 and met2, where the cell pins and
# rails take tracks that the global router does not see. With 0.20 on met2 and 0.10 on met3, r10
# kept 20 overflowing gcells after 100 rounds, one track over in each, at the mouths of the channel
# between the NCO table and the coefficient SRAM. Less reserve only in that region (a region
# adjustment) left every gcell there without capacity.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.10

# Reserve less in the channels between side-by-side SRAMs. In r10 the last 20 overflowing gcells,
# after 100 rounds, lay at the mouths of the 60 um channel between the NCO table and the coefficient
# SRAM, one track over in each, where the channel carries the wires between the core's halves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach left $macros {
  foreach right $macros {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    set y_low [expr {max([$left_box yMin], [$right_box yMin])}]
    set y_high [expr {min([$left_box yMax], [$right_box yMax])}]
    if {$gap <= 0 || $gap > 100 * $dbu || $y_high <= $y_low} {
      continue
    }
    set region [list [expr {([$left_box xMax] - 20 * $dbu) / double($dbu)}] [expr {($y_low - 40 * $dbu) / double($dbu)}] \
      [expr {([$right_box xMin] + 20 * $dbu) / double($dbu)}] [expr {($y_high + 40 * $dbu) / double($dbu)}]]
    foreach {layer adjustment} {met1 0.20 met2 0.10 met3 0.05 met4 0.05} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
    utl::report "Channel between [$left getName] and [$right getName]: [lmap value $region {format %.0f $value}]"
  }
}
