# ==============================================================================
# flat_design.tcl   Flat sta session of one corner
# ==============================================================================

source flow/kit.tcl
suppress_msg 1212 1111

# Prints the verdict line and leaves with a non-zero status.
proc check_fail {name message} {
    puts "$name FAIL: $message"
    exit 1
}

# Environment value, or a failure when it is missing.
proc setting {check name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    check_fail $check "$name is not set"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# NETLISTS lists every level's netlist, SPEF holds INSTANCE=FILE pairs (top=FILE
# for the top's own parasitics) and CLOCKS is propagated once a tree exists.
proc load_flat_design {check} {
    set corner   [setting $check CORNER]
    set top      [setting $check TOP]
    set netlists [setting $check NETLISTS]
    set clocks   [setting $check CLOCKS]
    if {$clocks ni {ideal propagated}} {
        check_fail $check "CLOCKS is $clocks, not ideal or propagated"
    }

    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    foreach netlist $netlists {
        if {![file readable $netlist]} {
            check_fail $check "netlist $netlist is missing"
        }
        read_verilog $netlist
    }

    # Only cells without logic may stay black boxes, such as the decap that
    # a final netlist keeps.
    with_output_to_variable linked [list link_design $top]
    if {[get_cells -quiet *] eq ""} {
        check_fail $check "$top does not link: $linked"
    }
    set missing [lsort -unique [regexp -all -inline {module \S+ not found} $linked]]
    foreach entry $missing {
        set module [lindex $entry 1]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
            check_fail $check "$top does not link: no model for $module"
        }
    }

    set spef_pairs [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
    foreach pair $spef_pairs {
        lassign [split $pair =] instance file
        if {![file readable $file]} {
            check_fail $check "parasitics $file are missing"
        }
        if {$instance eq "top"} {
            read_spef $file
        } else {
            read_spef -path $instance $file
        }
    }

    # PARASITICS says what the files are, per level: extracted, a placement
    # estimate, or none.
    set wires [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne "" ? $::env(PARASITICS) : "none"}]
    if {![llength $spef_pairs]} {
        set wires "none, pin loads only"
    }
    puts [format "%-12s %s" corner $corner]
    puts [format "%-12s %s" netlists $netlists]
    puts [format "%-12s %s" parasitics [expr {[llength $spef_pairs] ? $spef_pairs : "none"}]]
    puts [format "%-12s %s" wires $wires]
    puts [format "%-12s %s" clocks $clocks]
    return [dict create corner $corner top $top netlists $netlists spef $spef_pairs wires $wires clocks $clocks]
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC reads the tree's arrivals once clock_tree_built is set.
proc read_constraints {check files} {
    set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
    foreach file $files {
        if {![file readable $file]} {
            check_fail $check "constraints $file are missing"
        }
        read_sdc $file
    }
    puts [format "%-12s %s" constraints $files]
}

# The lane's crossing bounds live in its own SDC, on LCLK and its inner cells.
# Flat, each bound is applied again inside every lane instance, with LCLK
# renamed to that lane's clock, together with the cell lists that it names.
# Bounds from the lane's ports are left out, because the top's SDC bounds the
# same paths from its own reset pins.
proc lift_lane_bounds {check lane_sdc lane_module} {
    set stream [open $lane_sdc]
    set lines [split [read $stream] "\n"]
    close $stream

    set commands {}
    set pending ""
    foreach line $lines {
        if {$pending eq "" && [regexp {^\s*(#|$)} $line]} continue
        append pending $line "\n"
        if {![info complete $pending]} continue
        set command [string trim $pending]
        set pending ""
        if {[regexp {^set\s+\w+\s+\[get_(cells|pins)\s} $command]} {
            lappend commands $command
        } elseif {[regexp {^(set_max_delay|set_false_path)\s} $command] && ![string match *get_ports* $command]} {
            lappend commands $command
        }
    }
    set bounds [llength [lsearch -all -regexp $commands {^set_}]]
    if {!$bounds} {
        check_fail $check "no crossing bound in $lane_sdc"
    }

    set instances {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $lane_module} {
            lappend instances [get_full_name $cell]
        }
    }
    if {![llength $instances]} {
        check_fail $check "no instance of $lane_module in the top"
    }

    foreach instance $instances {
        if {![regexp {(\d+)$} $instance -> lane]} {
            check_fail $check "lane instance $instance has no lane number"
        }
        current_instance $instance
        foreach command $commands {
            set lifted [string map [list {get_clocks LCLK]} "get_clocks LCLK$lane\]"] $command]
            if {[catch {eval $lifted} result]} {
                check_fail $check "lane bound cannot be lifted into $instance: $result"
            }
            if {[regexp {^set\s+(\w+)\s} $command -> name] && ![llength [set $name]]} {
                check_fail $check "lane cell list $name matches nothing in $instance"
            }
        }
        current_instance
    }
    puts [format "%-12s %d lane bounds from %s on %s" lifted $bounds $lane_sdc $instances]
}
