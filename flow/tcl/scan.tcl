# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin, keeping its name and connections
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> kind]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "[$master getName] has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }

  # Enable from the scan_en port, and hold the flop in shift until the chains are stitched
  [$inst findITerm SCE] connect $scan_enable
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$inst findITerm SCD] connect [$output getNet]
  incr replaced
}
utl::report "Replaced $replaced flops by scan flops"
