# ==============================================================================
# macro_pin_slew.tcl   Slew at lane and SRAM input pins, one corner
# ==============================================================================

source scripts/flat_design.tcl
set check MACRO_PIN_SLEW

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# Corner   pins                   limit (ps)
set limits {
    ss     {macro input pins}     320
    tt     {SRAM clock pins}      60
}

set corner [setting $check CORNER]
set rule ""
foreach {name group value} $limits {
    if {$name eq $corner} {
        set rule  $group
        set limit $value
    }
}
if {$rule eq ""} {
    check_fail $check "no slew limit at corner $corner"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The lane is a black box of its timing view, which must be read before the
# netlist links. The view sets no slew limit on its pins, so the limit here is
# applied to measured slews.
set lane_view [setting $check LANE_VIEW]
if {![file readable $lane_view]} {
    check_fail $check "lane timing view $lane_view is missing"
}
read_liberty $lane_view

# The routed top is only read with its extracted parasitics.
setting $check SPEF
set design [load_flat_design $check]
puts [format "%-12s %s" "lane view" $lane_view]
if {[dict get $design clocks] ne "propagated"} {
    check_fail $check "$corner, clocks are [dict get $design clocks], so the tree's slews are not there"
}
read_constraints $check [setting $check SDC]

# ------------------------------------------------------------------------------
# Macro input pins
# ------------------------------------------------------------------------------

set lane_module [setting $check LANE]
set lanes [get_cells -quiet -filter "ref_name == $lane_module" *]
set srams {}
foreach name $sram_names {
    set srams [concat $srams [get_cells -quiet -filter "ref_name == $name" *]]
}
puts [format "%-12s %d %s, %d SRAM" macros [llength $lanes] $lane_module [llength $srams]]

if {$rule eq "macro input pins"} {
    set candidates [get_pins -of_objects [concat $lanes $srams] -filter "direction == input"]
} else {
    set candidates {}
    foreach cell $srams {
        set pin [get_pins -quiet [get_full_name $cell]/clk]
        if {![llength $pin]} {
            check_fail $check "$corner, SRAM [get_full_name $cell] has no clk pin"
        }
        lappend candidates $pin
    }
}

# The lane's view lists its supply pins as inputs, and the netlist leaves
# them unconnected. A pin without a driver reads a slew of zero, so it fails.
set supplies {VDD VSS}
set pins {}
foreach pin $candidates {
    set name [get_full_name $pin]
    set net  [get_nets -quiet -of_objects $pin]
    if {[catch {get_full_name $net}]} {
        if {[file tail $name] in $supplies} continue
        check_fail $check "$corner, macro input pin $name is not connected"
    }
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
        [get_ports -quiet -of_objects $net -filter "direction == input"]]
    if {![llength $drivers]} {
        check_fail $check "$corner, macro input pin $name has no driver, so no slew"
    }
    lappend pins $pin
}
if {![llength $pins]} {
    check_fail $check "$corner, no $rule found in [dict get $design top]"
}

# ------------------------------------------------------------------------------
# Slews
# ------------------------------------------------------------------------------

# Slews are the worse of rise and fall, with the SDC's drivers and the
# propagated clocks.
set slews {}
foreach pin $pins {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew < 0 || $slew > 1e6} {
        check_fail $check "$corner, pin $name has no slew ($slew)"
    }
    lappend slews [list $name $slew]
}
set slews [lsort -real -decreasing -index 1 $slews]
set over 0
foreach entry $slews {
    if {[lindex $entry 1] > $limit} {
        incr over
    }
}

# Every pin over the limit is listed, and the ten worst below it.
set rows [expr {$over + 10}]
puts ""
puts [format "%-44s %9s %9s" pin "slew ps" "limit ps"]
foreach entry [lrange $slews 0 [expr {$rows - 1}]] {
    lassign $entry name slew
    puts [format "%-44s %9.1f %9.0f%s" $name $slew $limit [expr {$slew > $limit ? "  FAIL" : ""}]]
}
puts ""

lassign [lindex $slews 0] worst_pin worst_slew
set summary [format "%s, %d of %d %s above %.0f ps, worst %s at %.0f ps, parasitics %s" \
    $corner $over [llength $slews] $rule $limit $worst_pin $worst_slew [dict get $design wires]]
if {$over} {
    check_fail $check $summary
}
puts "$check PASS: $summary"
