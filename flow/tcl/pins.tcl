# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Place a list of pins evenly between two points on one edge, first pin at the start
proc place_pin_group {names edge start end} {
  set block [ord::get_db_block]
  set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set die_height [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    switch $edge {
      west  { set layer met3; set location [list 0 [snap_track $along 0.34 0.68]]; set size {1.0 0.3} }
      east  { set layer met3; set location [list $die_width [snap_track $along 0.34 0.68]]; set size {1.0 0.3} }
      north { set layer met2; set location [list [snap_track $along 0.23 0.46] $die_height]; set size {0.28 1.0} }
      south { set layer met2; set location [list [snap_track $along 0.23 0.46] 0]; set size {0.28 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc snap_track {value offset pitch} {
  return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

# List a bus from its top bit down
proc bus_bits {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West edge: one ADC group beside each front end, clock and reset at the middle
set quarter [expr {$die_height / 4.0}]
set group_span 100.0
foreach receiver {a1 a2 b1 b2} centre [list [expr {3.5 * $quarter}] [expr {2.5 * $quarter}] [expr {1.5 * $quarter}] [expr {0.5 * $quarter}]] {
  set names [concat [list adc_${receiver}_ovr] [bus_bits adc_${receiver}_data 14]]
  place_pin_group $names west [expr {$centre + $group_span / 2.0}] [expr {$centre - $group_span / 2.0}]
}
set middle [expr {$die_height / 2.0}]
place_pin_group {core_clk core_rst_n} west [expr {$middle + 5.0}] [expr {$middle - 5.0}]

# East edge: stimulus port at the middle band
set names [concat [bus_bits stim_trim 16] {stim_trim_valid stim_step_req stim_step_ack stim_sync stim_lock}]
place_pin_group $names east [expr {$middle + 60.0}] [expr {$middle - 60.0}]

# North edge: ring at the centre, result port towards the east above the result queue
set centre [expr {$die_width / 2.0}]
set names [concat {ring_clk ring_rst_n ring_in_frame} [bus_bits ring_in_data 8] {ring_out_frame} [bus_bits ring_out_data 8]]
place_pin_group $names north [expr {$centre - 40.0}] [expr {$centre + 40.0}]
set names [concat {res_valid res_ready} [bus_bits res_tag 4] [bus_bits res_data 64]]
place_pin_group $names north [expr {0.72 * $die_width}] [expr {0.92 * $die_width}]

# South edge: scan enable and test mode at the centre, chain ends spread across the width
place_pin_group {scan_en test_mode} south [expr {$centre - 5.0}] [expr {$centre + 5.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {($chain + 0.5) * $die_width / 8.0}]
  place_pin_group [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {$x - 10.0}] [expr {$x + 10.0}]
}
