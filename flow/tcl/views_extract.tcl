# Parasitics of one corner

set spef $::env(VIEWS_DIR)/if_detector_$::env(CORNER).spef

# Read the routed block
read_db $::env(FINAL_ODB)

# Extract with the corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)

# Write the SPEF. OpenRCX writes nothing, and still ends well, when the database has no routing.
write_spef $spef
if {![file exists $spef]} {
  utl::error FLW 970 "Nothing was extracted from $::env(FINAL_ODB)"
}
