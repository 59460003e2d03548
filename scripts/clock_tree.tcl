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
# Sink groups
# ------------------------------------------------------------------------------

# A pin below a lane instance belongs to that lane's group. Any other register
# pin counts as a top flop.
set lane_module [setting $check LANE]
set lanes [lsort [lmap cell [get_cells -filter "ref_name == $lane_module" *] {get_full_name $cell}]]

# The SRAM clock pins join the CCLK sinks whether or not OpenSTA infers a
# register from the macro's view, because the CCLK limits cover them.
set sram_clock CCLK
set sram_pins {}
foreach name $sram_names {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $name" *] {
        set pin [get_pins -quiet [get_full_name $cell]/clk]
        if {![llength $pin]} {
            check_fail $check "SRAM [get_full_name $cell] has no clk pin"
        }
        dict set sram_pins [get_full_name $pin] $pin
    }
}

proc sink_group {name} {
    if {[dict exists $::sram_pins $name]} {
        return "SRAM clk"
    }
    foreach lane $::lanes {
        if {[string match $lane/* $name]} {
            return $lane
        }
    }
    return "top flops"
}

# ------------------------------------------------------------------------------
# Arrivals at the register clock pins
# ------------------------------------------------------------------------------

# Insertion counts from the clock pin's edge, late arrivals with the SDC's
# derates. Skew is the spread of those arrivals over every register of the
# domain, at both levels.
report_checks -path_delay max -format end > /dev/null
set misses 0
set groups [dict create]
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
    if {$clock eq $sram_clock} {
        set known [dict create {*}[concat {*}[lmap pin $pins {list [get_full_name $pin] 1}]]]
        dict for {name pin} $sram_pins {
            if {![dict exists $known $name]} {
                lappend pins $pin
            }
        }
    }

    set arrivals {}
    set by_group [dict create]
    foreach pin $pins {
        set name    [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            check_fail $check "$corner, no $clock arrival at $name"
        }
        lappend arrivals $arrival
        dict lappend by_group [sink_group $name] $arrival
    }
    dict set groups $clock $by_group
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

# ------------------------------------------------------------------------------
# Arrivals by group
# ------------------------------------------------------------------------------

# A lane without CCLK flops was read as a black box, so its tree is unseen.
foreach lane $lanes {
    if {![dict exists $groups $sram_clock $lane]} {
        check_fail $check "$corner, no $sram_clock register below $lane"
    }
}

set order [concat {"top flops" "SRAM clk"} $lanes]
puts ""
puts [format "%-6s %-10s %6s %9s %9s %9s" clock group pins earliest mean latest]
foreach clock [dict keys $groups] {
    set members [dict get $groups $clock]
    foreach group $order {
        if {![dict exists $members $group]} continue
        set arrivals [dict get $members $group]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "%-6s %-10s %6d %9.1f %9.1f %9.1f" $clock $group [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    }
}
puts ""

set summary "$corner, skew/insertion [join $summaries {, }], parasitics [dict get $design wires]"
if {$misses} {
    check_fail $check $summary
}
puts "$check PASS: $summary"
