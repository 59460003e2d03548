# ==============================================================================
# clock_tree.tcl   Clock skew and insertion per domain, one corner
# ==============================================================================

source scripts/flat_design.tcl
set check CLOCK_TREE
set design [load_flat_design $check]
read_constraints $check [setting $check SDC]
set corner [dict get $design corner]

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# Clock        skew   insertion (ps)
set limits {
    LCLK*      100    595
    RCLK       100    595
    CCLK       80     350
}

if {[dict get $design clocks] eq "ideal"} {
    check_fail $check "$corner, no clock tree yet, so skew and insertion cannot be measured"
}

# ------------------------------------------------------------------------------
# Arrivals at the register clock pins
# ------------------------------------------------------------------------------

# Insertion counts from the clock pin's edge, late arrivals with the SDC's
# derates. Skew is the spread of those arrivals over every register of the
# domain, at both levels.
report_checks -path_delay max -format end > /dev/null
set misses 0
set summaries {}
puts [format "%-6s %9s %9s %9s %9s %10s %7s" clock registers earliest latest skew "skew lim" "ins lim"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set skew_limit ""
    foreach {pattern skew insertion} $limits {
        if {[string match $pattern $clock]} {
            set skew_limit $skew
            set insertion_limit $insertion
            break
        }
    }
    if {$skew_limit eq ""} {
        check_fail $check "no limits for clock $clock"
    }

    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
        check_fail $check "clock $clock reaches no register"
    }
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set skew     [expr {$latest - $earliest}]
    set verdict  ""
    if {$skew > $skew_limit || $latest > $insertion_limit} {
        set verdict "  FAIL"
        incr misses
    }
    puts [format "%-6s %9d %9.1f %9.1f %9.1f %10.0f %7.0f%s" $clock [llength $pins] $earliest $latest $skew \
        $skew_limit $insertion_limit $verdict]
    lappend summaries [format "%s %.0f/%.0f ps" $clock $skew $latest]
}

set summary "$corner, skew/insertion [join $summaries {, }], parasitics [dict get $design wires]"
if {$misses} {
    check_fail $check $summary
}
puts "$check PASS: $summary"
