# Supply pins

# Make a pin of each met5 strap's ends at the west and east die edges
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met5 [$tech findLayer met5]
set die [$block getDieArea]
set pin_length [expr {10 * [$block getDbUnitsPerMicron]}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $met5 || [$wire getDX] < [$wire getDY]} {
        continue
      }
      foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $pin_length}] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        if {[$wire xMin] <= $x1 && [$wire xMax] >= $x2} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $met5 $x1 [$wire yMin] $x2 [$wire yMax]
          $bpin setPlacementStatus FIRM
          incr ends
        }
      }
    }
  }
  utl::report "Supply $name has $ends pins on met5 strap ends"
}

# Stop on a grid that does not reach every macro; cells are checked once they are placed
foreach name {VDD VSS} {
  check_power_grid -net $name -floorplanning
}
