# Parasitics of a routed database, in a session of their own

# Extraction rewrites the database's wires into its own segments, which the
# detailed router then rejects (DRT-1010), so no routing stage extracts
# in its own session.
source flow/parasitics.tcl
read_db $::env(EXTRACT_INPUT)
extract_kit_parasitics $::env(EXTRACT_OUTPUT)
write_rc_corners $::env(EXTRACT_OUTPUT)
