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
# A routed level is read with the extraction that its ECO stage wrote, as
# every other timing session reads it. Extracted in this session instead,
# the lane's CCLK registers read 18 ps earlier than from the same extraction
# written and read back (113.3 against 131.5 ps at evt_data[0], SS).
if {$stage_number >= 8} {
    if {![file readable $build_dir/$source.spef]} {
        stage_fail "no extraction $build_dir/$source.spef for the timing view"
    }
    read_spef $build_dir/$source.spef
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

# The model's clock latencies are replaced by the spread of arrivals at the
# level's registers, earliest to latest: the written figures were below
# those measured (the lane's core_clk at 100 to 120 ps against 127 to 158 ps
# on its own netlist, the top's core_clk at 47 ps late against 63 ps early at
# FF), and a lane clock of the top read 0 ps, since its registers lie in the
# lanes. A hard block's clock pin counts with the block's own latency from
# its view at this corner.
proc block_latency {master pin corner} {
    set stream [open $::env(BLOCK_DIR)/$master/${master}_$corner.lib]
    set text [read $stream]
    close $stream
    set found {}
    foreach kind {min max} {
        set pattern "pin\\(\"$pin\"\\)(.*?)${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
        if {![regexp $pattern $text -> - value]} {
            stage_fail "no $kind latency of $pin in the view of $master"
        }
        lappend found $value
    }
    return $found
}

set latencies {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        set early 1e30
        set late -1e30
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] [get_name $clock]] < 0} continue
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            set inner {0 0}
            if {[lsearch -exact $hard_blocks $master] >= 0} {
                set inner [block_latency $master [get_property $pin lib_pin_name] $corner]
            }
            set early [expr {min($early, [get_property $pin arrival_min_rise] + [lindex $inner 0])}]
            set late  [expr {max($late, [get_property $pin arrival_max_rise] + [lindex $inner 1])}]
        }
        if {$late < 0} {
            stage_fail "clock $port reaches no register of $level"
        }
        dict set latencies $port [list $early $late]
        puts [format "Clock %s at %s: latency %.1f to %.1f ps" $port $corner $early $late]
    }
}

set lines {}
set pin ""
set kind ""
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set kind ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
    } elseif {$kind ne "" && [dict exists $latencies $pin] && [regexp {^(\s*values\(")[0-9.eE+-]+("\);)} $line -> head tail]} {
        set value [lindex [dict get $latencies $pin] [expr {$kind eq "min" ? 0 : 1}]]
        set line [format "%s%.5f%s" $head [expr {$unit eq "ps" ? $value : $value / 1000.0}] $tail]
    } elseif {$line eq "      \}"} {
        set kind ""
    }
    lappend lines $line
}
set text [join $lines \n]

set stream [open $lib w]
puts -nonewline $stream $text
close $stream
puts "Timing view $lib: max_transition $limit on $inputs inputs"
