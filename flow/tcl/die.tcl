# Die and core size

# Sum the synthesized cell and macro areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Solve for a core that the synthesized cells and the macros fill to the target
set margin 10.0
set aspect $::env(DIE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION_TARGET)}]
set quadratic_b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set quadratic_c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b - 4.0 * $aspect * $quadratic_c)) / (2.0 * $aspect)}]
set die_height [expr {ceil($die_height)}]
set die_width [expr {ceil($aspect * $die_height)}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
utl::report "Synthesized cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2"
utl::report "Die $die_width x $die_height um, core area [format %.0f $core_area] um2 at $::env(CORE_UTILIZATION_TARGET)"
