# ==============================================================================
# m7_reservation.tcl   Host-bus tracks kept free on the top's M7
# ==============================================================================

source scripts/layout_design.tcl
set check M7_RESERVATION
set block [load_layout $check]
set tech  [ord::get_db_tech]
set m7    [$tech findLayer M7]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------

# A track is reserved where M7 routing blockages cover it over the full height
# of the die.
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
    check_fail $check "no M7 track grid"
}
set tracks [lsort -integer [$grid getGridX]]
if {![llength $tracks]} {
    check_fail $check "no vertical M7 tracks"
}

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $blocked]} {
    check_fail $check "no M7 routing blockage in [$block getName]"
}

proc covered {x spans bottom top} {
    set reach $bottom
    foreach span [lsort -integer -index 1 $spans] {
        lassign $span x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y0 > $reach} continue
        set reach [expr {max($reach, $y1)}]
    }
    return [expr {$reach >= $top}]
}

set reserved {}
foreach x $tracks {
    if {[covered $x $blocked [$die yMin] [$die yMax]]} {
        lappend reserved $x
    }
}
set total [llength $tracks]
set count [llength $reserved]
puts [format "M7 tracks %d, reserved %d (%.2f%%)" $total $count [expr {100.0 * $count / $total}]]

# Bands of neighbouring reserved tracks
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set bands {}
foreach x $reserved {
    if {[llength $bands] && $x - [lindex $bands end 1] == $pitch} {
        lset bands end 1 $x
    } else {
        lappend bands [list $x $x]
    }
}

set faults {}
if {3 * $count < $total} {
    lappend faults "only $count of $total tracks reserved, a third is $total / 3"
}
set sizes  [lsort -unique [lmap band $bands {expr {([lindex $band 1] - [lindex $band 0]) / $pitch + 1}}]]
set starts [lmap band $bands {lindex $band 0}]
set steps  [lsort -unique [lmap a [lrange $starts 0 end-1] b [lrange $starts 1 end] {expr {$b - $a}}]]
if {[llength $sizes] > 1 || [llength $steps] > 1} {
    lappend faults "bands are not evenly spaced: [llength $bands] bands of $sizes tracks at steps of [lmap step $steps {microns $step}] um"
}
puts [format "Bands %d of %s tracks, every %s um" [llength $bands] $sizes [lmap step $steps {microns $step}]]

# ------------------------------------------------------------------------------
# Shapes of the top on reserved tracks
# ------------------------------------------------------------------------------

# A shape lands on a band when it reaches past the band's outer tracks' half
# pitch. Supply straps and vias to or from M7 count, signal wires too once the
# top is routed.
set half [expr {$pitch / 2}]
proc on_band {x0 x1} {
    global bands half
    foreach band $bands {
        if {$x1 > [lindex $band 0] - $half && $x0 < [lindex $band 1] + $half} {
            return 1
        }
    }
    return 0
}

proc touches_m7 {sbox} {
    global m7
    if {![$sbox isVia]} {
        return [expr {[$sbox getTechLayer] eq $m7}]
    }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    return [expr {[$via getBottomLayer] eq $m7 || [$via getTopLayer] eq $m7}]
}

set landed {}
set wired_nets 0
set wire_shapes 0
set m7_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![touches_m7 $sbox]} continue
            if {[on_band [$sbox xMin] [$sbox xMax]]} {
                lappend landed "[$net getName] supply [expr {[$sbox isVia] ? {via} : {strap}}] at x [microns [$sbox xMin]]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # The wire is read path by path: this OpenROAD's Tcl has no
    # dbWireShapeItr, on which this check stopped at the routed top.
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    incr wired_nets
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        incr wire_shapes
        set shape [odb::dbWirePathShape_shape_get $piece]
        set layer [$shape getTechLayer]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} continue
            if {[$via getBottomLayer] ne $m7 && [$via getTopLayer] ne $m7} continue
        } elseif {$layer ne $m7} continue
        incr m7_shapes
        if {[on_band [$shape xMin] [$shape xMax]]} {
            lappend landed "[$net getName] wire at x [microns [$shape xMin]]"
        }
      }
    }
}
puts "Wires: $wired_nets routed nets, $wire_shapes shapes read, $m7_shapes on M7 or its vias"
if {$wired_nets > 0 && $wire_shapes == 0} {
    lappend faults "no shape read from $wired_nets routed nets"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m7 && [on_band [$box xMin] [$box xMax]]} {
                lappend landed "pin [$bterm getName] at x [microns [$box xMin]]"
            }
        }
    }
}
if {[llength $landed]} {
    lappend faults "[llength $landed] shapes on reserved tracks: [join [lrange $landed 0 9] {; }]"
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# In the abstract every unreserved track is obstructed over the full height,
# and no obstruction or pin shape of M7 reaches a band. ABSTRACT names the LEF;
# without it only the database is judged.
set abstract_note "abstract not read"
if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT) ne ""} {
    set lef $::env(ABSTRACT)
    if {![file readable $lef]} {
        check_fail $check "abstract $lef is missing"
    }
    read_lef $lef
    set macro [[ord::get_db] findMaster [$block getName]]
    if {$macro eq "NULL"} {
        check_fail $check "$lef has no macro [$block getName]"
    }
    if {[$macro getWidth] != [$die dx] || [$macro getHeight] != [$die dy]} {
        check_fail $check "abstract is [microns [$macro getWidth]] x [microns [$macro getHeight]] um, die is [microns [$die dx]] x [microns [$die dy]] um"
    }

    set shift_x [$die xMin]
    set shift_y [$die yMin]
    set closed {}
    set opened {}
    foreach box [$macro getObstructions] {
        if {[$box getTechLayer] ne $m7} continue
        set x0 [expr {[$box xMin] + $shift_x}]
        set x1 [expr {[$box xMax] + $shift_x}]
        lappend closed [list $x0 [expr {[$box yMin] + $shift_y}] $x1 [expr {[$box yMax] + $shift_y}]]
        if {[on_band $x0 $x1]} {
            lappend opened "obstruction at x [microns $x0] to [microns $x1]"
        }
    }
    foreach mterm [$macro getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m7} continue
                if {[on_band [expr {[$box xMin] + $shift_x}] [expr {[$box xMax] + $shift_x}]]} {
                    lappend opened "pin [$mterm getName] at x [microns [expr {[$box xMin] + $shift_x}]]"
                }
            }
        }
    }
    if {[llength $opened]} {
        lappend faults "abstract covers reserved tracks: [join [lrange $opened 0 9] {; }]"
    }

    set uncovered 0
    foreach x $tracks {
        if {$x in $reserved} continue
        if {![covered $x $closed [$die yMin] [$die yMax]]} {
            incr uncovered
        }
    }
    if {$uncovered} {
        lappend faults "abstract leaves $uncovered unreserved M7 tracks open"
    }
    set abstract_note "abstract $lef obstructs only the other [expr {$total - $count}] tracks"
}

set summary "[$block getName], $count of $total M7 tracks reserved in [llength $bands] bands"
if {[llength $faults]} {
    check_fail $check "$summary, [join $faults {, }]"
}
puts "$check PASS: $summary, no supply, via, wire or pin of the top on them, $abstract_note"
