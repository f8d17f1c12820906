# Extraction of the routed patch with the kit's cut resistances, in a
# session of its own, so that the patch database takes no parasitics
source flow/common.tcl
source flow/parasitics.tcl
read_db $::env(ROUND_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_kit_parasitics $::env(ROUND_SPEF)
write_rc_corners $::env(ROUND_SPEF)
