# Frozen wiring with the updated rules

# Extract in a session of its own, since extraction rewrites the wires, which the detailed router
# of the ECO then cannot read (DRT-1010)
read_db $::env(ECO_START)
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} rc {max min} {
  puts "Extracting with the updated $rc rules for the $corner corner"
  extract_parasitics -ext_model_file $::env(ECO_KIT)/kit/rules.openrcx.sky130A.$rc.calibre
  write_spef $::env(RESULTS_DIR)/eco_frozen_$corner.spef
}
