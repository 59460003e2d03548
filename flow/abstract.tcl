# ==============================================================================
# abstract.tcl   Lane LEF abstract and timing view
# ==============================================================================

# One corner a session: with several loaded, a view takes the slow corner's
# clock to output and hides hold misses at the top.
source flow/common.tcl
read_db $build_dir/6_place.odb
source $kit_dir/setRC.tcl

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
} else {
    # The view is written without a driving cell, so that the top's own
    # buffers are not counted twice.
    set ::abstract_view 1
    read_sdc sdc/$level.sdc
    estimate_parasitics -placement
    set corner [lindex $corners 0]
    write_timing_model -scene $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib
}
