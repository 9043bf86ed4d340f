# Clock tree set-up

source $::env(FLOW_TCL)/padding.tcl

# Take the SRAM clock pins off the net while the tree is built. The builder gives macros a tree of
# their own and delays the register tree to match it, which left the gated branches 1.3 ns early. Each
# SRAM joins the leaf of its capture registers afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list [$inst getName] $pin]
      $iterm disconnect
    }
  }
}
utl::report "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net"
