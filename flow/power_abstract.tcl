# ==============================================================================
# power_abstract.tcl   The recovered lane's abstract in the top's database
# ==============================================================================

# The top's recovery starts from release 1.2's routed database, which holds
# the lane master as release 1.2's abstract gave it. The recovered lane's
# abstract has the same size and pins and obstructs the RVT implant layers
# too, since some of its tree buffers became RVT cells. This stage gives the
# top's lane master the obstructions that the new abstract adds, so that
# the top is made with the lane's abstract of its own release. A change of
# size or pins, or an obstruction that the new abstract drops, stops it.
set ::clock_tree_built 1
source flow/common.tcl
load_stage $::env(SOURCE)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# Size, pin rectangles and obstruction rectangles of one MACRO of a LEF,
# in database units: {size {w h} pins {NAME {{LAYER x0 y0 x1 y1} ...}}
# obs {{LAYER x0 y0 x1 y1} ...}}.
proc read_macro {file name} {
    global dbu
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set inside 0
    set section ""
    set layer ""
    set size {}
    set pins {}
    set obs {}
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words]} continue
        set key [lindex $words 0]
        if {!$inside} {
            if {$key eq "MACRO" && [lindex $words 1] eq $name} { set inside 1 }
            continue
        }
        switch -- $key {
            SIZE {
                set size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]]
            }
            PIN { set section pin:[lindex $words 1]; dict set pins [lindex $words 1] {} }
            OBS { set section obs }
            LAYER { set layer [lindex $words 1] }
            RECT {
                set box [list $layer]
                foreach value [lrange $words 1 4] { lappend box [expr {round($value * $dbu)}] }
                if {$section eq "obs"} {
                    lappend obs $box
                } elseif {[string match pin:* $section]} {
                    dict lappend pins [string range $section 4 end] $box
                } else {
                    stage_fail "rectangle outside a pin or the obstructions of $name in $file: $line"
                }
            }
            END {
                if {[lindex $words 1] eq $name} { return [list size $size pins $pins obs $obs] }
                if {$section eq "obs" && [llength $words] == 1} { set section "" }
            }
        }
    }
    stage_fail "no complete MACRO $name in $file"
}

proc box_of {layer box} {
    return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach block $hard_blocks {
    set file $::env(BLOCK_DIR)/$block/$block.lef
    set new [read_macro $file $block]
    set master [$db findMaster $block]
    if {$master eq "NULL"} {
        stage_fail "no master $block in the database"
    }
    if {[dict get $new size] ne [list [$master getWidth] [$master getHeight]]} {
        stage_fail "$block: size [dict get $new size] in $file against [$master getWidth] [$master getHeight]"
    }
    set old_pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend boxes [box_of [[$box getTechLayer] getName] $box] }
        }
        dict set old_pins [$mterm getName] [lsort $boxes]
    }
    dict for {pin boxes} [dict get $new pins] {
        if {![dict exists $old_pins $pin]} {
            stage_fail "$block: pin $pin of $file is not in the database"
        }
        if {[lsort $boxes] ne [dict get $old_pins $pin]} {
            stage_fail "$block: pin $pin has other shapes in $file"
        }
    }
    if {[dict size $old_pins] != [dict size [dict get $new pins]]} {
        stage_fail "$block: [dict size $old_pins] pins in the database, [dict size [dict get $new pins]] in $file"
    }
    set old_obs {}
    foreach box [$master getObstructions] {
        lappend old_obs [box_of [[$box getTechLayer] getName] $box]
    }
    foreach box $old_obs {
        if {[lsearch -exact [dict get $new obs] $box] < 0} {
            stage_fail "$block: obstruction $box of the database is not in $file"
        }
    }
    set added 0
    foreach box [dict get $new obs] {
        if {[lsearch -exact $old_obs $box] >= 0} continue
        lassign $box layer_name x0 y0 x1 y1
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            stage_fail "$block: no layer $layer_name in the technology"
        }
        odb::dbBox_create $master $layer $x0 $y0 $x1 $y1
        incr added
        puts "POWER ABSTRACT: $block obstructs $box"
    }
    puts "POWER ABSTRACT: $block from $file, size and [dict size $old_pins] pins equal, $added obstructions added"
}

save_stage $::env(STAGE)
file copy -force $build_dir/$::env(SOURCE).spef $build_dir/$::env(STAGE).spef
