# ==============================================================================
# final.tcl   Netlist, DEF and parasitics of the finished database
# ==============================================================================

set ::clock_tree_built 1
source flow/common.tcl
load_stage $::env(SOURCE)

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# ------------------------------------------------------------------------------
# Parasitics, one file a corner
# ------------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so the corners' files are equal.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner $corners {
    write_spef $build_dir/final_$corner.spef
}
