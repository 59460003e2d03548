# ==============================================================================
# utilization.tcl   Starting utilization of a level
# ==============================================================================

source scripts/layout_design.tcl
set check UTILIZATION
if {![info exists ::env(TARGET_PCT)]} {
    check_fail $check "TARGET_PCT is not set"
}
set target_pct $::env(TARGET_PCT)
set block [load_layout $check]

# ------------------------------------------------------------------------------
# Area taken by macros and hard blockages
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc clipped {box limits} {
    lassign $box x0 y0 x1 y1
    lassign $limits cx0 cy0 cx1 cy1
    set x0 [expr {max($x0, $cx0)}]
    set y0 [expr {max($y0, $cy0)}]
    set x1 [expr {min($x1, $cx1)}]
    set y1 [expr {min($y1, $cy1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

# The SRAMs count as cells of the band they sit in, as the floorplan's
# figures do. Hardened partitions are taken out of the core.
proc counted_macro {master} {
    return [string match fakeram* [$master getName]]
}

set taken {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[counted_macro [$inst getMaster]]} continue
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        check_fail $check "macro [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set piece [clipped [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $core_box]
    if {[llength $piece]} { lappend taken $piece }
}
# At the top, the band is measured as the floorplan gives it: the row of
# partitions and the channels between them are left out.
set partition_top {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [counted_macro [$inst getMaster]]} continue
    set y [[$inst getBBox] yMax]
    if {$partition_top eq "" || $y > $partition_top} { set partition_top $y }
}
if {$partition_top ne ""} {
    lappend taken [clipped [list [$core xMin] [$core yMin] [$core xMax] $partition_top] $core_box]
}

foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set piece [clipped [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $core_box]
    if {[llength $piece]} { lappend taken $piece }
}

# Union area by vertical slabs, so that a blockage over a macro counts once.
proc union_area {boxes} {
    set edges [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set area 0.0
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set left  [lindex $edges $i]
        set right [lindex $edges [expr {$i + 1}]]
        set spans [lsort -integer -index 0 [lmap box $boxes {
            if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
                list [lindex $box 1] [lindex $box 3]
            } else continue
        }]]
        set covered 0
        set reach ""
        foreach span $spans {
            lassign $span bottom top
            if {$reach eq "" || $bottom > $reach} {
                incr covered [expr {$top - $bottom}]
                set reach $top
            } elseif {$top > $reach} {
                incr covered [expr {$top - $reach}]
                set reach $top
            }
        }
        set area [expr {$area + double($right - $left) * $covered}]
    }
    return $area
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set taken_area [expr {[union_area $taken] / $dbu / $dbu}]
set free_area  [expr {$core_area - $taken_area}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![counted_macro $master]} continue
    if {[physical_only $master]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {$free_area <= 0} {
    check_fail $check "no free core area in [$block getName]"
}

set utilization [expr {100.0 * $cell_area / $free_area}]
puts "Definition: standard-cell and SRAM area (taps, fill and decap left out) over"
puts "            the core area not taken by hardened partitions, the channels between"
puts "            them and hard blockages"
puts [format "%-24s %10.1f um2" "core area" $core_area]
puts [format "%-24s %10.1f um2" "partitions and blockages" $taken_area]
puts [format "%-24s %10.1f um2" "cells and SRAMs" $cell_area]

# The outline is snapped to the site and row grid, which moves the figure by a
# few tenths, so the start is held within one point of its target.
set summary [format "%s, %.1f%% (%.1f of %.1f um2), target %s%% within 1 point" [$block getName] $utilization \
    $cell_area $free_area $target_pct]
if {abs($utilization - $target_pct) > 1.0} {
    check_fail $check $summary
}
puts "$check PASS: $summary"
