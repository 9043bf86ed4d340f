# Pin strips in the middle channel

# Open a strip 15 um wide along each group of side pins that faces a channel kept free of cells, for
# the launch registers that the next script moves there. From the channel's mouths, the coefficient
# SRAM's port 0 address registers would stand up to 230 um from their pins, over the length that the
# antenna rule allows into a pin of 0.06 um2. Global placement has run, so no other logic lands there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {15 * $dbu}]
set gap [expr {20 * $dbu}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set bx1 [$box xMin]
  set by1 [$box yMin]
  set bx2 [$box xMax]
  set by2 [$box yMax]

  # Side pins of the macros on either side, grouped where they lie within 20 um of each other
  set strips {}
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$mbox yMin] >= $by2 || [$mbox yMax] <= $by1} {
      continue
    }
    if {abs([$mbox xMax] - $bx1) <= 12 * $dbu} {
      set side west
    } elseif {abs($bx2 - [$mbox xMin]) <= 12 * $dbu} {
      set side east
    } else {
      continue
    }
    set heights {}
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set on_side [expr {$side eq "west" ? [$pin_box xMax] >= [$mbox xMax] - $dbu : [$pin_box xMin] <= [$mbox xMin] + $dbu}]
      if {$on_side} {
        lappend heights [$pin_box yCenter]
      }
    }
    set heights [lsort -integer $heights]
    set first ""
    foreach y $heights {
      if {$first eq ""} {
        set first $y
      } elseif {$y - $last > $gap} {
        lappend strips [list $side [expr {$first - 5 * $dbu}] [expr {$last + 5 * $dbu}]]
        set first $y
      }
      set last $y
    }
    if {$first ne ""} {
      lappend strips [list $side [expr {$first - 5 * $dbu}] [expr {$last + 5 * $dbu}]]
    }
  }
  if {![llength $strips]} {
    continue
  }

  # Replace the blockage by bands that leave the strips open
  set cuts [list $by1 $by2]
  foreach entry $strips {
    lassign $entry side y1 y2
    lappend cuts [expr {max($by1, min($by2, $y1))}] [expr {max($by1, min($by2, $y2))}]
  }
  set cuts [lsort -integer -unique $cuts]
  odb::dbBlockage_destroy $blockage
  foreach ya [lrange $cuts 0 end-1] yb [lrange $cuts 1 end] {
    set x1 $bx1
    set x2 $bx2
    foreach entry $strips {
      lassign $entry side y1 y2
      if {$y1 < $yb && $y2 > $ya} {
        if {$side eq "west"} {
          set x1 [expr {$bx1 + $strip}]
        } else {
          set x2 [expr {$bx2 - $strip}]
        }
      }
    }
    odb::dbBlockage_create $block $x1 $ya $x2 $yb
  }
  foreach entry $strips {
    lassign $entry side y1 y2
    utl::report [format "Pin strip on the %s side of the channel, y %.1f to %.1f um" $side [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  }
}
