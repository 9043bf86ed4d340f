# Routed wiring extracted for the ECO

# Extract in a session of its own, since extraction rewrites the wires, which the detailed router
# of the ECO then cannot read (DRT-1010)
read_db $::env(ECO_START)
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  puts "Extracting with $::env(ECO_RULES_[string toupper $corner]) for the $corner corner"
  extract_parasitics -ext_model_file $::env(ECO_RULES_[string toupper $corner])
  write_spef $::env(RESULTS_DIR)/eco_frozen_$corner.spef
}
