# ==============================================================================
# extract.tcl   Parasitics of a routed database
# ==============================================================================

# Usage: DB=... SPEF=... openroad -exit flow/extract.tcl
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own whenever the database is written afterwards.
source flow/kit.tcl
read_db $::env(DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(SPEF)
