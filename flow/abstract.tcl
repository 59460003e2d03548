# ==============================================================================
# abstract.tcl   LEF abstract and timing view of a level
# ==============================================================================

# One corner a session: with several loaded, a view takes the slow corner's
# clock to output and hides hold misses at the top.
set source $::env(SOURCE)
regexp {^(\d)} $source -> stage_number
set ::clock_tree_built [expr {$stage_number >= 7}]
set ::abstract_view 1
source flow/common.tcl
read_db $build_dir/$source.odb
source $kit_dir/setRC.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

if {$::env(VIEW) eq "lef"} {
    set lef $build_dir/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # The top's abstract obstructs M7 only outside the host-bus bands, which
    # the chip routes through. The bands are the M7 routing blockages of the
    # floorplan. Every other layer stays bloated.
    set host_bus_bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M7"} continue
        lappend host_bus_bands [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
    if {[llength $host_bus_bands]} {
        set stream [open $lef]
        set text [read $stream]
        close $stream
        set width [ord::dbu_to_microns [[$block getDieArea] dx]]
        set height [ord::dbu_to_microns [[$block getDieArea] dy]]
        set rects {}
        set x 0.0
        foreach band [lsort -real -index 0 $host_bus_bands] {
            lassign $band x0 x1
            if {$x0 > $x} { lappend rects [format "      RECT %.3f 0.000 %.3f %.3f ;" $x $x0 $height] }
            set x $x1
        }
        if {$x < $width} { lappend rects [format "      RECT %.3f 0.000 %.3f %.3f ;" $x $width $height] }
        set pattern {(\n\s*LAYER M7 ;\n)(\s*RECT[^\n]*\n)+}
        if {![regexp $pattern $text]} {
            stage_fail "abstract has no M7 obstruction to open"
        }
        regsub $pattern $text "\\1[join $rects \n]\n" text
        set stream [open $lef w]
        puts -nonewline $stream $text
        close $stream
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

read_sdc sdc/$level.sdc
if {$stage_number >= 8} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set corner [lindex $corners 0]
set lib $build_dir/${level}_$corner.lib
write_timing_model -scene $corner -library_name ${level}_$corner $lib

# The model carries no slew limit on its inputs, so the level above would
# drive them without one. Each input takes the cell libraries'
# default_max_transition of 320 ps, in the model's own time unit.
set stream [open $lib]
set text [read $stream]
close $stream
if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    stage_fail "timing view $lib has no time unit in ps or ns"
}
set limit [expr {$unit eq "ps" ? "320" : "0.320"}]
set inputs [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $limit;" text]
if {!$inputs} {
    stage_fail "timing view $lib has no input pin"
}
set stream [open $lib w]
puts -nonewline $stream $text
close $stream
puts "Timing view $lib: max_transition $limit on $inputs inputs"
