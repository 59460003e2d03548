# ==============================================================================
# check_liberty.tcl   Timing view against the netlist it stands for
# ==============================================================================

set check LIBERTY

proc check_fail {name message} {
    puts "$name FAIL: $message"
    exit 1
}

proc setting {check name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    check_fail $check "$name is not set"
}

# Up to five names and the count of the rest
proc some {names} {
    set shown [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} {
        append shown ", and [expr {[llength $names] - 5}] more"
    }
    return $shown
}

set liberty [setting $check LIBERTY]
set netlist [setting $check NETLIST]
set top     [setting $check TOP]
set clocks  [setting $check CLOCKS]
set supply  [setting $check SUPPLY "VDD VSS"]
foreach file [list $liberty $netlist] {
    if {![file readable $file]} {
        check_fail $check "$file is missing"
    }
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The kit's cells of the corner and any macro views that the netlist uses,
# so that it links in full
suppress_msg 1212 1111
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    source flow/kit.tcl
    foreach lib [corner_libs $::env(CORNER)] {
        read_liberty $lib
    }
}
if {[info exists ::env(LIBS)]} {
    foreach lib $::env(LIBS) {
        if {![file readable $lib]} {
            check_fail $check "$lib is missing"
        }
        read_liberty $lib
    }
}

# The view itself must read without an error or a warning, including those
# kept quiet for the kit's libraries.
unsuppress_msg 1212 1111
set status [catch {with_output_to_variable messages [list read_liberty $liberty]} error]
if {$status} {
    check_fail $check "$liberty does not read: $error"
}
set complaints [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
if {[llength $complaints]} {
    check_fail $check "$liberty reads with [llength $complaints] messages, first: [lindex $complaints 0]"
}

set cells [get_lib_cells -quiet */$top]
if {[llength $cells] != 1} {
    check_fail $check "[llength $cells] cells named $top among the libraries read, one expected"
}
set cell [lindex $cells 0]
set library [[$cell liberty_library] name]
if {[llength [get_lib_cells -quiet $library/*]] != 1} {
    check_fail $check "$library holds [llength [get_lib_cells $library/*]] cells, $top alone expected"
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Only cells without logic may stay black boxes, such as the decap that a
# final netlist keeps.
read_verilog $netlist
with_output_to_variable linked [list link_design $top]
if {[get_cells -quiet *] eq ""} {
    check_fail $check "$top does not link: $linked"
}
foreach entry [lsort -unique [regexp -all -inline {module \S+ not found} $linked]] {
    set module [lindex $entry 1]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
        check_fail $check "$top does not link: no model for $module"
    }
}

# ------------------------------------------------------------------------------
# Pins against ports
# ------------------------------------------------------------------------------

set lib_pins {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            set member [$members next]
            dict set lib_pins [$member name] $member
        }
        $members finish
    } else {
        dict set lib_pins [$port name] $port
    }
}
$iterator finish

set problems {}
set missing {}
set turned {}
set port_names {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    dict set port_names $name 1
    if {![dict exists $lib_pins $name]} {
        lappend missing $name
        continue
    }
    set netlist_direction [get_property $port direction]
    set lib_direction [get_property [dict get $lib_pins $name] direction]
    if {$netlist_direction ne $lib_direction} {
        lappend turned "$name ($lib_direction in the view, $netlist_direction in the netlist)"
    }
}
if {[llength $missing]} {
    lappend problems "ports without a pin ([llength $missing]): [some $missing]"
}
if {[llength $turned]} {
    lappend problems "pins in the wrong direction ([llength $turned]): [some $turned]"
}

set extra {}
foreach name [dict keys $lib_pins] {
    if {![dict exists $port_names $name] && $name ni $supply} {
        lappend extra $name
    }
}
if {[llength $extra]} {
    lappend problems "pins without a port ([llength $extra]): [some $extra]"
}

# ------------------------------------------------------------------------------
# Input slew limits
# ------------------------------------------------------------------------------

# OpenSTA keeps a pin's max_transition but gives Tcl no way to read it, so the
# attribute is read from the pin groups of the file. A bus-level value covers
# its bits.
set stream [open $liberty]
set text [regsub -all {/\*.*?\*/} [read $stream] ""]
close $stream

set limited {}
set latency {}
set stack {}
set timing_type ""
set value_group ""
set pattern {([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{|(\})|([A-Za-z_]\w*)\s*:\s*([^;{}]*);|values\s*\(([^)]*)\)\s*;}
foreach {token group argument close attribute value values} [regexp -all -inline $pattern $text] {
    if {$group ne ""} {
        lappend stack [list $group [string trim $argument "\" "]]
        if {$group eq "timing"} {
            set timing_type ""
        }
        set value_group $group
    } elseif {$close ne ""} {
        if {[lindex $stack end 0] eq "timing"} {
            set timing_type ""
        }
        set stack [lrange $stack 0 end-1]
    } elseif {$attribute ne ""} {
        set owner [lsearch -inline -index 0 -all $stack pin]
        set bus [lsearch -inline -index 0 -all $stack bus]
        if {$attribute eq "max_transition"} {
            if {[llength $owner]} {
                dict set limited [lindex $owner end 1] [string trim $value]
            } elseif {[llength $bus]} {
                dict set limited "[lindex $bus end 1]\[*\]" [string trim $value]
            }
        } elseif {$attribute eq "timing_type"} {
            set timing_type [string trim $value]
        }
    } elseif {$timing_type in {min_clock_tree_path max_clock_tree_path} && $value_group in {cell_rise cell_fall}} {
        set owner [lsearch -inline -index 0 -all $stack pin]
        set side [lindex [split $timing_type _] 0]
        set edge [string range $value_group 5 end]
        dict set latency [lindex $owner end 1] $side $edge [string trim $values "\" "]
    }
}

set unlimited {}
set inputs 0
foreach name [dict keys $lib_pins] {
    if {$name in $supply} continue
    if {[get_property [dict get $lib_pins $name] direction] ne "input"} continue
    incr inputs
    regsub {\[\d+\]$} $name {[*]} bus_name
    if {![dict exists $limited $name] && ![dict exists $limited $bus_name]} {
        lappend unlimited $name
    }
}
if {[llength $unlimited]} {
    lappend problems "input pins without max_transition ([llength $unlimited] of $inputs): [some $unlimited]"
}

# ------------------------------------------------------------------------------
# Clock pins and their latency
# ------------------------------------------------------------------------------

set arcs {}
foreach arc_set [$cell timing_arc_sets] {
    set to [$arc_set to]
    if {$to ne "NULL"} {
        dict lappend arcs [$to name] [$arc_set role]
    }
}
foreach clock $clocks {
    if {![dict exists $lib_pins $clock]} {
        lappend problems "clock $clock has no pin"
        continue
    }
    if {![get_property [dict get $lib_pins $clock] is_clock]} {
        lappend problems "clock $clock is not marked as a clock pin"
    }
    set roles [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}]
    foreach role {"min clock tree path" "max clock tree path"} {
        if {$role ni $roles} {
            lappend problems "clock $clock has no $role arc"
        }
    }
    if {![dict exists $latency $clock]} continue
    set figures {}
    dict for {side edges} [dict get $latency $clock] {
        foreach edge {rise fall} {
            lappend figures "$side $edge [expr {[dict exists $edges $edge] ? [dict get $edges $edge] : {none}}]"
        }
    }
    puts "latency $library $clock: [join $figures {, }]"

    # An arc of zero, or a longest latency below the shortest, carries no
    # latency that a chip clock plan can use.
    set zero {}
    foreach edge {rise fall} {
        foreach side {min max} {
            if {[dict exists $latency $clock $side $edge] && [dict get $latency $clock $side $edge] <= 0} {
                lappend zero "$side $edge"
            }
        }
        if {[dict exists $latency $clock min $edge] && [dict exists $latency $clock max $edge]} {
            set shortest [dict get $latency $clock min $edge]
            set longest [dict get $latency $clock max $edge]
            if {$longest < $shortest} {
                lappend problems "clock $clock has a max $edge latency of $longest below its min of $shortest"
            }
        }
    }
    if {[llength $zero]} {
        lappend problems "clock $clock has a latency of zero ([join $zero {, }])"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $problems]} {
    foreach problem $problems {
        puts "  $problem"
    }
    check_fail $check "$library: [join $problems {; }]"
}
puts "$check PASS: $library: [dict size $port_names] ports of $top match its pins, $inputs input pins with max_transition,\
      clock tree latency on [join $clocks {, }]"
