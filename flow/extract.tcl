# Parasitics of a routed database, in a session of their own

# Extraction rewrites the database's wires into its own segments, which the
# detailed router then rejects (DRT-1010), so no routing stage extracts
# in its own session.
read_db $::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT)
