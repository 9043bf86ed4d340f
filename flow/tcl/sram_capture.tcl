# SRAM capture registers at the pins

# Move each read-data capture register in front of the SRAM pin that feeds it, in two staggered rows
# outside the halo, since global placement pulls them towards their logic and the read path then
# crosses the band behind repair buffers. Legalization settles the final sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(12.0 * $dbu)}]
set row_height [expr {int(2.72 * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set mirrored [expr {[$macro getOrient] eq "MX"}]
  foreach iterm [$macro getITerms] {
    if {![regexp {^dout[01]\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![regexp {__s?e?df} [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
        continue
      }

      # Pins of port 0 face the band below the macro, port 1 the side above it; MX swaps them
      set pin_box [$iterm getBBox]
      set below [expr {[string match dout0* [[$iterm getMTerm] getName]] != $mirrored}]
      set offset [expr {$halo + ($bit % 2) * $row_height}]
      if {$below} {
        set y [expr {[$box yMin] - $offset - $row_height}]
      } else {
        set y [expr {[$box yMax] + $offset}]
      }
      $inst setLocation [$pin_box xMin] $y
      incr moved
    }
  }
}
utl::report "Moved $moved SRAM capture registers to their pins"
