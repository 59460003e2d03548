# ==============================================================================
# slvt_share.tcl   SLVT share of a level's standard cells
# ==============================================================================

source scripts/layout_design.tcl
set check SLVT_SHARE
set limit_pct 32.0
set block [load_layout $check]

# Every standard cell counts once, whatever its size. Macros, hardened
# blocks and cells without logic are left out.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {!$cells} {
    check_fail $check "[$block getName] has no standard cells"
}

set share [expr {100.0 * $slvt / $cells}]
set summary [format "%s, %d of %d standard cells SLVT, %.1f%%, limit %.0f%%" [$block getName] $slvt $cells $share $limit_pct]
if {$share > $limit_pct} {
    check_fail $check $summary
}
puts "$check PASS: $summary"
