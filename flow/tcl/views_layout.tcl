# Abstract and netlists

set views $::env(VIEWS_DIR)

# Read the finished block
read_db $::env(FINAL_ODB)

# Write the full netlist for LVS, with every cell and the supply connections
write_verilog -include_pwr_gnd $views/if_detector_lvs.v

# Write the logical netlist without fill, taps, decaps and antenna diodes
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]] || $signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/if_detector.v

# Stop on a supply without pins
foreach name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    utl::error FLW 974 "Supply $name has no pins"
  }
}

# Write the abstract with every layer from nwell to met5 blocked whole. The supply pins stay the met5 strap
# ends at the west and east edges, where the top joins them, and the rest of each strap is obstruction.
# Density fill also puts met5 between the straps, so no wire of the top may cross the block on met5.
write_abstract_lef -bloat_occupied_layers $views/if_detector.lef
