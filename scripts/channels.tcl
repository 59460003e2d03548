# ==============================================================================
# channels.tcl   Channel widths between the top's lane partitions
# ==============================================================================

source scripts/layout_design.tcl
set check CHANNELS
set limit_um 12.0
set lane_master epm_lane
set lane_count  4
set block [load_layout $check]

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        check_fail $check "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
if {[llength $lanes] != $lane_count} {
    check_fail $check "[llength $lanes] instances of $lane_master, $lane_count expected"
}

# The partitions stand in one row, so each channel lies between neighbours
# west to east and spans their common height.
set lanes [lsort -integer -index 0 $lanes]
set widths {}
set misses {}
for {set i 1} {$i < $lane_count} {incr i} {
    lassign [lindex $lanes [expr {$i - 1}]] x0 y0 x1 y1 west
    lassign [lindex $lanes $i] u0 v0 u1 v1 east
    if {$v0 != $y0 || $v1 != $y1} {
        check_fail $check "$west and $east are not in one row"
    }
    set width [microns [expr {$u0 - $x1}]]
    lappend widths [format "%s-%s %.3f um" $west $east $width]
    puts [format "%-8s %-8s %8.3f um" $west $east $width]
    if {$width < 0 || $width > $limit_um} {
        lappend misses "$west-$east"
    }
}

set summary "[join $widths {, }], limit $limit_um um"
if {[llength $misses]} {
    check_fail $check $summary
}
puts "$check PASS: $summary"
