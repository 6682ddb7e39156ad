# Extract a routed database into SPEF, in a session of its own that writes no database
# Run r18's threshold-voltage ECO extracted its database in the session that then wrote it, and the GDS of that
# database missed 19 M2 shapes. The ECO stage therefore reads parasitics from this session's SPEF only.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) 3_place.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
