# Extraction of a routed database into SPEF, in a session of its own
# Extraction rewrites the database's wires and drops the routes' patch wires, so the session that extracts never
# writes or routes the database again.

source flow/kit.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).partial
file rename -force $::env(EXTRACT_SPEF).partial $::env(EXTRACT_SPEF)
