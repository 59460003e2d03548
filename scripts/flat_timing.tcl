# ==============================================================================
# flat_timing.tcl   Setup and hold across both levels, one corner
# ==============================================================================

source scripts/flat_design.tcl
set check FLAT_TIMING
set mode  [setting $check MODE]
set design [load_flat_design $check]
read_constraints $check [setting $check SDC]
if {[info exists ::env(LANE_SDC)] && $::env(LANE_SDC) ne ""} {
    lift_lane_bounds $check $::env(LANE_SDC) [setting $check LANE]
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# Setup is judged at the slow corner only, hold at every corner.
set corner [dict get $design corner]
set checks {min}
if {$corner eq "ss"} {
    set checks {max min}
}

proc reported_figure {command pattern check} {
    with_output_to_variable text $command
    if {![regexp $pattern $text -> value]} {
        check_fail $check "unreadable output of $command: $text"
    }
    return $value
}

set misses {}
set figures {}
foreach path_delay $checks {
    set kind [expr {$path_delay eq "max" ? "setup" : "hold"}]
    set wns [reported_figure [list report_worst_slack -$path_delay -digits 1] {worst slack\s+(?:max\s+|min\s+)?(-?[\d.]+|INF)} $check]
    set tns [reported_figure [list report_tns -$path_delay -digits 1] {tns\s+(?:max\s+|min\s+)?(-?[\d.]+)} $check]
    if {$wns eq "INF"} {
        check_fail $check "no $kind path is timed in $mode at $corner"
    }
    lappend figures "$kind WNS $wns ps TNS $tns ps"
    if {$wns < 0} {
        lappend misses $kind
        report_checks -path_delay $path_delay -group_path_count 5 -format end
        report_checks -path_delay $path_delay -digits 1 -fields {slew cap fanout}
    }
}

set summary "$mode $corner, [join $figures {, }], parasitics [dict get $design wires]"
if {[dict get $design clocks] eq "ideal"} {
    append summary ", ideal clocks"
}
if {[llength $misses]} {
    check_fail $check "$summary"
}
puts "$check PASS: $summary"
