# Repair after the clock tree

set block [ord::get_db_block]

# Find the clock net of the registers that capture an SRAM's read data, through buffers
proc capture_clock_net {inst} {
  set nets [list [[$inst findITerm "dout0\[0\]"] getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {__s?e?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
          return [[$load findITerm CLK] getNet]
        }
        if {[regexp {__(clk)?buf_} $master]} {
          lappend next [[$load findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return "NULL"
}

# Hang each SRAM's clock pins on the leaf net of its capture registers
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  set inst [$block findInst $name]
  set leaf [capture_clock_net $inst]
  if {$leaf eq "NULL"} {
    utl::error FLW 930 "No capture register found for $name"
  }
  [$inst findITerm $pin] connect $leaf
  utl::report "$name/$pin on leaf [$leaf getName]"
}

# Drive each clock port's net from a root buffer beside its pin, since the port cannot drive the
# wire to the tree's root within the slew limit
estimate_parasitics -placement
foreach port {core_clk ring_clk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {[$box xCenter] / double($dbu)}]
  set y [expr {[$box yCenter] / double($dbu)}]
  set inset 20.0
  if {[$box xMin] == [$die xMin]} {
    set x [expr {$x + $inset}]
  } elseif {[$box xMax] == [$die xMax]} {
    set x [expr {$x - $inset}]
  } elseif {[$box yMax] == [$die yMax]} {
    set y [expr {$y - $inset}]
  } else {
    set y [expr {$y + $inset}]
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name ${port}_root -net_name ${port}_root
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Read the constraints again, so that port delays count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
