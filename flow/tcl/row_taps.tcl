# Taps in cut rows

# Give a tap to every stretch of a row without one, where the stretch is bounded by hard placement
# blockages. Cells can reach a stretch after this step. The middle channel's taps are removed under its blockage, and the stretches
# of its pin strips then hold launch registers on a well without a tap (sign-off's tap check, r11).
proc tap_row_stretches {} {
  set block [ord::get_db_block]
  set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
  set tap_width [$tap_master getWidth]
  set blocked [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}}]

  # Instances by row, keyed by their bottom edge
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [[$inst getMaster] getType] [$inst getName]]
  }
  set displaced {}

  set added 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y1 [$row_box yMin]
    set y2 [$row_box yMax]

    # Stretches of the row between blockages
    set cuts {}
    foreach box $blocked {
      if {[$box yMin] < $y2 && [$box yMax] > $y1 && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
        lappend cuts [list [$box xMin] [$box xMax]]
      }
    }
    if {![llength $cuts]} {
      continue
    }
    set stretches {}
    set x [$row_box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx1 cx2
      if {$cx1 > $x} {
        lappend stretches [list $x $cx1]
      }
      set x [expr {max($x, $cx2)}]
    }
    if {$x < [$row_box xMax]} {
      lappend stretches [list $x [$row_box xMax]]
    }

    set occupants [expr {[dict exists $by_row $y1] ? [dict get $by_row $y1] : {}}]
    foreach stretch $stretches {
      lassign $stretch sx1 sx2
      set taps 0
      set taken {}
      foreach occupant $occupants {
        lassign $occupant ox1 ox2 type name
        if {$ox2 <= $sx1 || $ox1 >= $sx2} {
          continue
        }
        lappend taken [list $ox1 $ox2 $name]
        if {$type eq "CORE_WELLTAP"} {
          incr taps
        }
      }
      if {$taps || $sx2 - $sx1 < $tap_width} {
        continue
      }

      # First free site of the stretch, from its start on the site grid
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set tx [expr {$origin + int(ceil(double($sx1 - $origin) / $site)) * $site}]
      set found 0
      while {$tx + $tap_width <= $sx2} {
        set clear 1
        foreach span $taken {
          lassign $span ox1 ox2
          if {$tx < $ox2 && $tx + $tap_width > $ox1} {
            set clear 0
            set tx [expr {$origin + int(ceil(double($ox2 - $origin) / $site)) * $site}]
            break
          }
        }
        if {$clear} {
          set found 1
          break
        }
      }
      # Without a free site the tap takes the stretch's first site, and the cells under it move
      if {!$found} {
        set tx [expr {$origin + int(ceil(double($sx1 - $origin) / $site)) * $site}]
        foreach span $taken {
          lassign $span ox1 ox2 name
          if {$tx < $ox2 && $tx + $tap_width > $ox1} {
            lappend displaced $name
          }
        }
      }
      set tap [odb::dbInst_create $block $tap_master "TAP_STRETCH_[$row getName]_$tx"]
      $tap setOrient [$row getOrient]
      $tap setLocation $tx $y1
      $tap setPlacementStatus LOCKED
      lappend occupants [list $tx [expr {$tx + $tap_width}] CORE_WELLTAP [$tap getName]]
      incr added
    }
  }
  utl::report "Added $added taps to row stretches between blockages, [llength $displaced] cells to move for them"
  return $displaced
}
