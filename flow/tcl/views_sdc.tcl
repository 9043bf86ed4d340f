# Constraints of one mode

set mode $::env(MODE)
set views $::env(VIEWS_DIR)
set corners $::env(VIEW_CORNERS)

# Read every corner, each with its parasitics
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(CELL_LIBS)/sky130_fd_sc_hd__$corner.lib
  foreach sram [glob $::env(KIT_DIR)/*.lib] {
    read_liberty -corner $corner $sram
  }
}
read_db $::env(FINAL_ODB)
foreach corner $corners {
  read_spef -corner $corner $views/if_detector_$corner.spef
}

# Read the constraints with propagated clocks, and stop on any warning.
# The project's files take each port delay from the register whose clock arrives nearest the mean at every
# corner, which only a session on the layout can find. write_sdc gives plain SDC that names those pins.
set ::clock_tree_built 1
utl::redirectStringBegin
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set messages [utl::redirectStringEnd]
puts $messages
if {[regexp {WARNING|ERROR} $messages]} {
  utl::error FLW 973 "The $mode constraints gave warnings"
}

# Write them
write_sdc -no_timestamp $views/if_detector_$mode.sdc
