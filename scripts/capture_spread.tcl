# ==============================================================================
# capture_spread.tcl   Lane input capture spread, one corner
# ==============================================================================

source scripts/flat_design.tcl
set check CAPTURE_SPREAD
set limit_ps 40.0
set bits     40
set design [load_flat_design $check]
read_constraints $check [setting $check SDC]
set corner [dict get $design corner]
set ideal  [expr {[dict get $design clocks] eq "ideal"}]

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# The lane alone has lane_clk and lane_data; the top has laneN_clk and laneN_data.
if {[llength [get_ports -quiet lane_clk]]} {
    set lanes [list [dict get $design top] {lane_clk lane_data}]
} else {
    set lanes {}
    for {set n 0} {[llength [get_ports -quiet lane${n}_clk]]} {incr n} {
        lappend lanes $n [list lane${n}_clk lane${n}_data]
    }
}
if {![llength $lanes]} {
    check_fail $check "no lane clock port in [dict get $design top]"
}

# ------------------------------------------------------------------------------
# Pin-to-D delay less pin-to-CK insertion
# ------------------------------------------------------------------------------

# Late arrivals, the worse of rise and fall, with the SDC's derates. A path
# starts at the input delay, so its last point less its first is the delay
# from the pin.
proc pin_to_d {check port} {
    set delay ""
    set endpoint ""
    foreach edge {-rise_from -fall_from} {
        set ends [find_timing_paths $edge $port -path_delay max -group_path_count 100 -endpoint_path_count 1]
        if {[llength $ends] != 1} {
            check_fail $check "[get_full_name $port] reaches [llength $ends] endpoints, one capture flop expected"
        }
        set end [lindex $ends 0]
        set points [get_property $end points]
        set value [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        if {$delay eq "" || $value > $delay} {
            set delay $value
        }
        set endpoint $end
    }
    return [list $delay $endpoint]
}

set report_file [setting $check REPORT]
set stream [open $report_file w]
puts $stream "Capture spread at $corner, pin-to-D delay less pin-to-CK insertion (ps)"
puts $stream "Netlists    [dict get $design netlists]"
puts $stream "Parasitics  [expr {[llength [dict get $design spef]] ? [dict get $design spef] : {none}}]"
puts $stream "Wires       [dict get $design wires]"
puts $stream "Constraints $::env(SDC)"
puts $stream "Clocks      [expr {$ideal ? {ideal, no clock tree yet, so insertion reads 0} : {propagated}}]"
puts $stream "Arrivals    late, worse of rise and fall, SDC derates applied"
puts $stream ""

set summaries {}
set misses 0
foreach {lane ports} $lanes {
    lassign $ports clock_port data_bus
    set clock_name ""
    foreach clock [all_clocks] {
        if {$clock_port in [lmap source [get_property $clock sources] {get_full_name $source}]} {
            set clock_name [get_name $clock]
        }
    }
    if {$clock_name eq ""} {
        check_fail $check "no clock is defined on $clock_port"
    }
    puts $stream [format "%-8s %-4s %-48s %9s %9s %9s" lane bit "capture flop" pin-to-D pin-to-CK difference]
    set values {}
    for {set bit 0} {$bit < $bits} {incr bit} {
        set port [get_ports -quiet "$data_bus\[$bit\]"]
        if {![llength $port]} {
            check_fail $check "no port $data_bus\[$bit\]"
        }
        lassign [pin_to_d $check $port] delay end
        set clock_pin [get_property $end endpoint_clock_pin]
        set end_clock [get_name [get_property $end endpoint_clock]]
        if {$end_clock ne $clock_name} {
            check_fail $check "$data_bus\[$bit\] is captured on $end_clock, not $clock_name"
        }
        set insertion [expr {$ideal ? 0.0 : [get_property $clock_pin arrival_max_rise]}]
        set difference [expr {$delay - $insertion}]
        lappend values $difference
        set flop [file dirname [get_full_name $clock_pin]]
        puts $stream [format "%-8s %-4d %-48s %9.1f %9.1f %9.1f" $lane $bit $flop $delay $insertion $difference]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set spread [expr {$high - $low}]
    set verdict [expr {$spread <= $limit_ps ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr misses
    }
    puts $stream [format "lane %s at %s: difference %.1f to %.1f ps, spread %.1f ps, limit %.0f ps, %s" \
        $lane $corner $low $high $spread $limit_ps $verdict]
    puts $stream ""
    lappend summaries [format "lane %s %.1f ps" $lane $spread]
}
close $stream
puts [exec cat $report_file]

set summary "$corner, spread [join $summaries {, }], limit $limit_ps ps, parasitics [dict get $design wires]"
if {$ideal} {
    append summary ", ideal clocks"
}
if {$misses} {
    check_fail $check $summary
}
puts "$check PASS: $summary"
