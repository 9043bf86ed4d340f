# Taps under blockages

# Remove the well taps that stand under a hard placement blockage, which the legalizer's row check
# rejects (DPL-0004). Taps come before the middle channel's blockage, and its rows hold no other
# cell. This runs after global placement, so that continuous integration, which skips repair, sees it.
set block [ord::get_db_block]
set ::blocked_boxes [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}}]
proc overlaps_blockage {x1 y1 x2 y2} {
  foreach blocked $::blocked_boxes {
    if {$x1 < [$blocked xMax] && [$blocked xMin] < $x2 && $y1 < [$blocked yMax] && [$blocked yMin] < $y2} {
      return 1
    }
  }
  return 0
}
set removed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  if {[overlaps_blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend removed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getMaster]]
    odb::dbInst_destroy $inst
  }
}
utl::report "Removed [llength $removed] well taps under placement blockages"

# Move a removed tap into the next free row below or above, where that row has no blockage. The taps
# stand every 28 um in a row, staggered by 14 um, and in r11b two cells in the row below the channel
# stood 26 um from a tap once the row above had lost its own (sign-off's limit is 15 um).
set rows [dict create]
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}
set moved 0
foreach entry $removed {
  lassign $entry x1 y1 x2 y2 master
  set height [expr {$y2 - $y1}]
  foreach y [list [expr {$y1 - $height}] [expr {$y1 + $height}]] {
    if {![dict exists $rows $y] || [overlaps_blockage $x1 $y $x2 [expr {$y + $height}]]} {
      continue
    }
    set row ""
    foreach candidate [dict get $rows $y] {
      set row_box [$candidate getBBox]
      if {$x1 >= [$row_box xMin] && $x2 <= [$row_box xMax]} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      continue
    }
    set tap [odb::dbInst_create $block $master "TAP_MOVED_${x1}_$y"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x1 $y
    $tap setPlacementStatus LOCKED
    incr moved
    break
  }
}
utl::report "Moved $moved of them into the next free row"

# Tap the stretches of those rows that the pin strips leave open
source $::env(FLOW_TCL)/row_taps.tcl
tap_row_stretches
