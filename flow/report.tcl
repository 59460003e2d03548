# ==============================================================================
# report.tcl   Timing, cell and area figures of a stage
# ==============================================================================

proc report_stage {name} {
    global build_dir
    set block [ord::get_db_block]
    set file $build_dir/$name.rpt

    # Cells by flavour, taps and fill left out
    set cells 0
    set slvt 0
    set area 0.0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $master_name]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $master_name]} { incr slvt }
        if {[string match SDFH* $master_name] || [string match DFF* $master_name]} { incr flops }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }

    set stream [open $file w]
    puts $stream [format "%-22s %s" stage $name]
    puts $stream [format "%-22s %d" cells $cells]
    puts $stream [format "%-22s %d" flops $flops]
    puts $stream [format "%-22s %.1f" cell_area_um2 $area]
    puts $stream [format "%-22s %.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $stream [format "%-22s %.1f" utilization_pct [expr {100.0 * [rsz::utilization]}]]
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts $stream [format "%-22s %.1f" wns_ps_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts $stream [format "%-22s %.1f" tns_ps_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
        puts $stream [format "%-22s %.1f" hold_wns_ps_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        puts $stream [format "%-22s %.1f" hold_tns_ps_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    close $stream
    puts [exec cat $file]

    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build_dir/$name.paths.rpt
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $build_dir/$name.paths.rpt
    report_clock_min_period >> $build_dir/$name.paths.rpt
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_clock_skew -digits 1 >> $build_dir/$name.paths.rpt
    }
}
