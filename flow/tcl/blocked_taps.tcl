# Taps under blockages

# Remove the well taps that stand under a hard placement blockage, which the legalizer's row check
# rejects (DPL-0004). Taps come before the middle channel's blockage, and its rows hold no other
# cell. This runs after global placement, so that continuous integration, which skips repair, sees it.
set block [ord::get_db_block]
set boxes [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}}]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach blocked $boxes {
    if {[$box xMin] < [$blocked xMax] && [$blocked xMin] < [$box xMax] && [$box yMin] < [$blocked yMax] && [$blocked yMin] < [$box yMax]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
utl::report "Removed $removed well taps under placement blockages"

# Tap the stretches of those rows that the pin strips leave open
source $::env(FLOW_TCL)/row_taps.tcl
tap_row_stretches
