# Macro floorplan

source $::env(FLOW_TCL)/macro_roles.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width 0.46

# Find each macro by master and name
foreach {role row orient master pattern} $macro_roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Macro role $role ($master, $pattern) matches [llength $found] instances"
  }
  set macro($role) [lindex $found 0]
  set width($role) [expr {[[$macro($role) getMaster] getWidth] / double($dbu)}]
  set height($role) [expr {[[$macro($role) getMaster] getHeight] / double($dbu)}]
  set orientation($role) $orient
  lappend rows($row) $role
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != [array size macro]} {
  utl::error FLW 902 "The design has $macro_count macros and the roles name [array size macro]"
}

# Lay out the rows from the east edge of the core, with the front-end strip left at the west
set x_right $core_ux
foreach role [lreverse $rows(north)] {
  set x [expr {$core_lx + floor(($x_right - $width($role) - $core_lx) / $site_width) * $site_width}]
  set x_of($role) $x
  set x_right [expr {$x - $channel}]
}
foreach north $rows(north) south $rows(south) {
  set x_of($south) $x_of($north)
}
set strip_width [expr {$x_of([lindex $rows(north) 0]) - $core_lx}]
utl::report "Front-end strip [format %.1f $strip_width] um wide"
if {$strip_width < 2.0 * $channel} {
  utl::error FLW 903 "The core is too narrow for the macro rows and a front-end strip"
}

# Put the north row an edge strip below the core top, its pin edges (the bottom) on the routing grid
set pin_edge_offset [expr {$row_grid - $pin_cell_cover}]
set north_top $core_ly
set north_bottom $core_uy
foreach role $rows(north) {
  set grid_steps [expr {floor(($core_uy - $edge_strip - $height($role) - $pin_edge_offset) / $row_grid)}]
  set y_of($role) [expr {$grid_steps * $row_grid + $pin_edge_offset}]
  set north_top [expr {max($north_top, $y_of($role) + $height($role))}]
  set north_bottom [expr {min($north_bottom, $y_of($role))}]
}

# Put the south row an edge strip above the core bottom, its pin edges (the top) on the routing grid
set south_top $core_ly
foreach role $rows(south) {
  set grid_steps [expr {ceil(($core_ly + $edge_strip + $height($role) - $pin_cell_cover) / $row_grid)}]
  set top [expr {$grid_steps * $row_grid + $pin_cell_cover}]
  set y_of($role) [expr {$top - $height($role)}]
  set south_top [expr {max($south_top, $top)}]
}

# Centre the middle band between the rows, NCO table at the west and coefficients at the core centre
set middle [expr {($north_bottom + $south_top) / 2.0}]
foreach role $rows(middle) {
  set grid_steps [expr {round(($middle - $height($role) / 2.0 - $pin_edge_offset) / $row_grid)}]
  set y_of($role) [expr {$grid_steps * $row_grid + $pin_edge_offset}]
  if {$north_bottom - ($y_of($role) + $height($role)) < $channel || $y_of($role) - $south_top < $channel} {
    utl::error FLW 904 "The middle band leaves less than $channel um to the macro rows"
  }
}
lassign $rows(middle) nco coefficients
set x_of($nco) $x_of([lindex $rows(north) 0])
set centred [expr {($core_lx + $core_ux - $width($coefficients)) / 2.0}]
set x [expr {max($centred, $x_of($nco) + $width($nco) + $middle_channel)}]
set x_of($coefficients) [expr {$core_lx + ceil(($x - $core_lx) / $site_width) * $site_width}]

# Place the macros
foreach role [array names macro] {
  set x [format %.3f $x_of($role)]
  set y [format %.3f $y_of($role)]
  place_macro -macro_name [$macro($role) getName] -location [list $x $y] -orientation $orientation($role) -exact
  $macro($role) setPlacementStatus FIRM
  set_macro_halo -macro_name [$macro($role) getName] -halo [list $halo $halo]
  utl::report "Macro $role [$macro($role) getName] at $x $y $orientation($role)"
}

# Keep global placement out of each macro's halo, which the placer otherwise sees only after legalization
foreach role [array names macro] {
  set box [$macro($role) getBBox]
  set x1 [expr {[$box xMin] / double($dbu) - $halo}]
  set y1 [expr {[$box yMin] / double($dbu) - $halo}]
  set x2 [expr {[$box xMax] / double($dbu) + $halo}]
  set y2 [expr {[$box yMax] / double($dbu) + $halo}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# Keep every cell out of the middle channel between the halos, over the macros' height. Launch
# registers and drivers of the side pins there stand at its mouths (sram_capture.tcl). A soft blockage
# would keep out global placement only; the legalizer ignores it.
set channel_lx [expr {$x_of($nco) + $width($nco) + $halo}]
set channel_ux [expr {$x_of($coefficients) - $halo}]
set channel_ly [expr {max($y_of($nco), $y_of($coefficients))}]
set channel_uy [expr {min($y_of($nco) + $height($nco), $y_of($coefficients) + $height($coefficients))}]
create_blockage -region [list $channel_lx $channel_ly $channel_ux $channel_uy]
utl::report "Middle channel [format {%.1f %.1f %.1f %.1f} $channel_lx $channel_ly $channel_ux $channel_uy] kept free of cells"

# Keep global placement out of the row channels away from the macros' side pins
set pin_zone 250.0
foreach left [lrange $rows(north) 0 end-1] right [lrange $rows(north) 1 end] {
  set channel_lx [expr {$x_of($left) + $width($left)}]
  create_blockage -region [list $channel_lx [expr {$north_bottom + $pin_zone}] $x_of($right) $north_top] -soft
}
foreach left [lrange $rows(south) 0 end-1] right [lrange $rows(south) 1 end] {
  set channel_lx [expr {$x_of($left) + $width($left)}]
  set south_bottom [expr {min($y_of($left), $y_of($right))}]
  create_blockage -region [list $channel_lx $south_bottom $x_of($right) [expr {$south_top - $pin_zone}]] -soft
}

# Check that every macro lies in the core, on the manufacturing grid, apart from the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach role [array names macro] {
  set box [$macro($role) getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 905 "Macro $role lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 906 "Macro $role is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$macro($other) getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 907 "Macros $role and $other overlap"
    }
  }
  lappend placed $role
}
