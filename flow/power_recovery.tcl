# ==============================================================================
# power_recovery.tcl   Power and area recovery on a routed database
# ==============================================================================

# Steps run in sessions of their own (POWER_STEP): edit, route, access and
# the drive that strings them together with extraction.
set ::clock_tree_built 1
source flow/common.tcl
source flow/fillers.tcl
set step [expr {[info exists ::env(POWER_STEP)] ? $::env(POWER_STEP) : "drive"}]
set stage 9_power

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

# No endpoint may end below the start's worst slack plus these guards, or
# lose slack where it already lies below. The guards cover the rerouting of
# the changed nets. Clock-pin slew is judged at SS in this session: SS read
# at least 1.19 times the typical corner's on both levels' clock pins, so
# 59 ps here keeps the typical corner under 50 ps.
set setup_guard_ps     5.0
set hold_guard_ps      2.0
set clock_slew_ps      59.0
set data_slew_ps       250.0
set logic_slack_ps     120.0
set hold_removal_ps    6.0

# ------------------------------------------------------------------------------
# Shared procedures
# ------------------------------------------------------------------------------

proc extract {name} {
    global build_dir
    set ::env(DB) $build_dir/$name.odb
    set ::env(SPEF) $build_dir/$name.spef
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl > $build_dir/${name}_extract.log 2>@1
}

proc run_step {step log args} {
    global build_dir
    set command [list env POWER_STEP=$step {*}$args openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/power_recovery.tcl]
    set code [catch {exec {*}$command > $build_dir/$log 2>@1} result options]
    if {!$code} { return 0 }
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
        stage_fail "power step $step: $result"
    }
    return [lindex [dict get $options -errorcode] 2]
}

# ------------------------------------------------------------------------------
# Drive
# ------------------------------------------------------------------------------

set access_attempts 3

if {$step eq "drive"} {
    source flow/report.tcl

    # POWER_RESUME=1 routes the edit database of an earlier run whose route
    # stopped, as the edit step gives the same database again.
    if {![info exists ::env(POWER_RESUME)]} {
        if {[run_step edit ${stage}_edit.log]} {
            stage_fail "edit failed; see ${stage}_edit.log"
        }
    }
    puts [exec grep {^POWER:} $build_dir/${stage}_edit.log]
    for {set attempt 0} {1} {incr attempt} {
        set access_file $build_dir/${stage}_access.txt
        set code [run_step route ${stage}_route_$attempt.log ACCESS_OUT=$access_file]
        if {$code == 0} break
        if {$code != 3 || $attempt >= $access_attempts} {
            stage_fail "route failed; see ${stage}_route_$attempt.log"
        }
        set stream [open $access_file]
        set pin [string trim [read $stream]]
        close $stream
        puts "POWER: no access point at $pin, attempt [expr {$attempt + 1}]"
        if {[run_step access ${stage}_access_$attempt.log PIN=$pin HALO_UM=[expr {2.0 * ($attempt + 1)}]]} {
            stage_fail "access step failed"
        }
    }
    puts [exec grep -h {^Router violations} $build_dir/${stage}_route_$attempt.log]
    extract ${stage}_routed
    load_stage ${stage}_routed
    foreach corner $corners {
        read_spef -corner $corner $build_dir/${stage}_routed.spef
    }
    file copy -force $build_dir/${stage}_routed.spef $build_dir/$stage.spef
    report_stage $stage
    save_stage $stage
    exit 0
}

# ------------------------------------------------------------------------------
# Route step
# ------------------------------------------------------------------------------

# A pin without an access point (DRT-1231) is written to ACCESS_OUT for the
# access step, and the step leaves with status 3.
if {$step eq "route"} {
    read_db $build_dir/${stage}_edit.odb
    set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
    utl::teeStringBegin
    set code [catch {detailed_route -output_drc $build_dir/${stage}_drc.rpt -verbose 1} result]
    set text [utl::teeStringEnd]
    if {$code} {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} "$text $result" -> pin]} {
            set stream [open $::env(ACCESS_OUT) w]
            puts $stream $pin
            close $stream
            exit 3
        }
        stage_fail "detailed route: $result"
    }
    puts "Router violations: [drt::detailed_route_num_drvs]"
    filler_placement [filler_masters]
    global_connect
    check_placement -verbose
    write_db $build_dir/${stage}_routed.odb
    exit 0
}

# ------------------------------------------------------------------------------
# Access step
# ------------------------------------------------------------------------------

# The wires of every net at the named pin's cell and its neighbours are taken
# off, so that the router draws them afresh with new access points.
if {$step eq "access"} {
    read_db $build_dir/${stage}_edit.odb
    set block [ord::get_db_block]
    set pin $::env(PIN)
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        stage_fail "no cell $name for pin $pin"
    }
    set halo [expr {round($::env(HALO_UM) * [$block getDbUnitsPerMicron])}]
    set box [$inst getBBox]
    set nets {}
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $halo || [$near xMin] > [$box xMax] + $halo} continue
        if {[$near yMax] < [$box yMin] - $halo || [$near yMin] > [$box yMax] + $halo} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    dict for {net_name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "POWER: wires of [dict size $nets] nets within $::env(HALO_UM) um of $name taken off"
    set stream [open $build_dir/${stage}_rerouted.txt a]
    puts $stream [join [dict keys $nets] \n]
    close $stream
    write_db $build_dir/${stage}_edit.odb
    exit 0
}

if {$step ne "edit"} {
    stage_fail "unknown power step $step"
}

# ==============================================================================
# Edit step
# ==============================================================================

read_db $::env(START)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_flow_sdc
foreach corner $corners {
    read_spef -corner $corner $::env(START_SPEF)
}
set_dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $build_dir/${stage}_edits.rpt w]

set setup_floor [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_floor  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "POWER: start setup %.1f ps, hold %.1f ps" $setup_floor $hold_floor]
puts $report [format "Start: setup %.1f ps, hold %.1f ps (SS and FF, flow constraints)" $setup_floor $hold_floor]
set setup_line [expr {$setup_floor + $setup_guard_ps}]
set hold_line  [expr {$hold_floor + $hold_guard_ps}]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

proc tree_cell {inst} {
    return [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Walks a clock net down to its sinks: register, SRAM and block clock pins.
# Fills ::sink_root, ::tree_cells (cell -> root) and ::below (cell -> sinks).
proc walk {net root} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [output_iterm $inst]
        if {[tree_cell $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            set name [$inst getName]
            dict set ::tree_cells $name $root
            set below [walk [$output getNet] $root]
            dict set ::below $name $below
            lappend sinks {*}$below
        } elseif {[tree_cell $inst] && $output ne "NULL"} {
            dict set ::loads [$inst getName] [$net getName]
        } else {
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            dict set ::sink_root $pin $root
            lappend sinks $pin
        }
    }
    return $sinks
}

set ::tree_cells {}
set ::below {}
set ::loads {}
set ::sink_root {}
set ::net_sinks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            set net [[sta::sta_to_db_pin $source] getNet]
        }
        if {$net eq "NULL"} continue
        set root [get_full_name $clock]
        dict set ::net_sinks [$net getName] [walk $net $root]
    }
}
foreach {name sinks} $::below {
    set net [[output_iterm [$block findInst $name]] getNet]
    dict set ::net_sinks [$net getName] $sinks
}
puts "POWER: [dict size $::tree_cells] tree cells, [dict size $::loads] dummy loads, [dict size $::sink_root] sinks"

# Names read from the database carry the netlist's escapes already.
proc esc {name} { return $name }

proc sink_pin {name} {
    return [get_pins [esc $name]]
}

# Sinks whose arrival a change at CELL can move: every sink under the net
# that drives the cell's input.
proc driver_sinks {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[dict exists $::net_sinks [$net getName]]} {
                return [dict get $::net_sinks [$net getName]]
            }
        }
    }
    return {}
}

# Window of each clock's sink arrivals at SS
set window {}
dict for {pin root} $::sink_root {
    set arrival [get_property [sink_pin $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    if {![dict exists $window $root]} {
        dict set window $root [list $arrival $arrival]
    } else {
        lassign [dict get $window $root] low high
        dict set window $root [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    }
}
dict for {root span} $window {
    puts $report [format "Clock %-8s sink arrivals at SS %.1f to %.1f ps" $root {*}$span]
}

# ------------------------------------------------------------------------------
# Interface registers
# ------------------------------------------------------------------------------

# Walks the netlist forward from a net to the data pins that end its paths:
# register and block inputs, and output ports.
proc stop_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}]
}

set fanout_cache {}
proc net_ends {net} {
    global fanout_cache
    set key [$net getName]
    if {[dict exists $fanout_cache $key]} { return [dict get $fanout_cache $key] }
    dict set fanout_cache $key {}
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[stop_cell $inst]} {
            lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        if {$::collect_interface} { dict set ::interface_cells [$inst getName] 1 }
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend ends {*}[net_ends [$other getNet]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [$bterm getName] }
    }
    set ends [lsort -unique $ends]
    dict set fanout_cache $key $ends
    return $ends
}

# Registers whose outputs reach a net, walking backwards through logic
proc net_starts {net {seen {}}} {
    upvar #0 start_seen visited
    if {[info exists visited([$net getName])]} { return {} }
    set visited([$net getName]) 1
    set starts {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[stop_cell $inst]} {
            lappend starts [$inst getName]
            continue
        }
        if {$::collect_interface} { dict set ::interface_cells [$inst getName] 1 }
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend starts {*}[net_starts [$other getNet]]
            }
        }
    }
    return $starts
}

proc clock_pins_of {name} {
    set pins {}
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[dict exists $::sink_root $pin]} { lappend pins $pin }
    }
    return $pins
}

# A partition's registers at its ports and the logic between them and the
# ports set the arcs of its timing view, so they are left alone there. Run 45
# stepped a lane's scan-out buffers down within the lane's own budgets, and
# the top then missed setup at lane0_scan_out[1] by 17.4 ps.
set frozen_sinks {}
set ::interface_cells {}
set ::collect_interface 0
if {$level eq "epm_lane"} {
    set ::collect_interface 1
    set clock_ports {scan_en}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
        if {[$bterm getIoType] eq "INPUT"} {
            foreach end [net_ends $net] {
                set name [string range $end 0 [expr {[string last / $end] - 1}]]
                if {$name eq ""} continue
                foreach pin [clock_pins_of $name] { dict set frozen_sinks $pin 1 }
            }
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            foreach name [net_starts $net] {
                foreach pin [clock_pins_of $name] { dict set frozen_sinks $pin 1 }
            }
        }
    }
    set ::collect_interface 0
    set fanout_cache {}
    puts "POWER: [dict size $frozen_sinks] interface register clock pins and [dict size $::interface_cells] port-path cells held"
}

# ------------------------------------------------------------------------------
# Checks of a change
# ------------------------------------------------------------------------------

# Endpoints that a sink's clock reaches: its own data pins, and the ends of
# the paths that it launches.
set endpoint_cache {}
proc sink_endpoints {pin} {
    global endpoint_cache
    if {[dict exists $endpoint_cache $pin]} { return [dict get $endpoint_cache $pin] }
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set ends {}
    foreach iterm [$inst getITerms] {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $name ne $pin && ![dict exists $::sink_root $name]} {
            lappend ends $name
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend ends {*}[net_ends [$iterm getNet]]
        }
    }
    set ends [lsort -unique $ends]
    dict set endpoint_cache $pin $ends
    return $ends
}

proc slacks {pins} {
    set result {}
    foreach pin $pins {
        set object [get_pins -quiet [esc $pin]]
        if {[llength $object]} {
            dict set result $pin [list [get_property $object slack_max] [get_property $object slack_min] \
                [get_property $object slew_max] [get_property $object arrival_max_rise]]
            continue
        }
        set object [get_ports -quiet [esc $pin]]
        if {[llength $object]} {
            dict set result $pin [list [get_property $object slack_max] [get_property $object slack_min] 0 0]
        }
    }
    return $result
}

# Every value holds, or does no worse than before where it did not.
proc slack_ok {before after} {
    global setup_line hold_line
    dict for {pin values} $after {
        lassign $values setup hold
        lassign [dict get $before $pin] old_setup old_hold
        if {$setup ne "" && $setup ne "INF" && $old_setup ne "INF" && $setup < min($old_setup, $setup_line)} { return "setup $pin" }
        if {$hold ne "" && $hold ne "INF" && $old_hold ne "INF" && $hold < min($old_hold, $hold_line)} { return "hold $pin" }
    }
    return ""
}

# The whole design's worst slack stays where it started. Incremental timing
# read -254 ps of setup once a tree buffer had been put back, where a full
# update read the start's 33.8 ps, so a miss is confirmed by a full update.
proc worst_slacks {} {
    return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

proc global_ok {{full 0}} {
    global setup_floor hold_floor
    lassign [worst_slacks] setup hold
    if {!$full && $setup >= $setup_floor - 0.05 && $hold >= $hold_floor - 0.05} { return "" }
    sta::find_timing_cmd 1
    lassign [worst_slacks] setup hold
    if {$setup < $setup_floor - 0.05} { return [format "design setup %.1f ps" $setup] }
    if {$hold < $hold_floor - 0.05} { return [format "design hold %.1f ps" $hold] }
    return ""
}

# After each group of edits the whole design is timed afresh, and a worst
# slack below the start stops the stage. replace_cell drops the parasitics
# of the cell's nets, so they are read again first: nets whose pins are
# unchanged get their extracted values back.
proc read_extraction {} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $::env(START_SPEF)
    }
}

proc phase_check {phase} {
    read_extraction
    set fault [global_ok 1]
    lassign [worst_slacks] setup hold
    puts [format "POWER: after %s, setup %.1f ps, hold %.1f ps (full update)" $phase $setup $hold]
    if {$fault ne ""} {
        stage_fail "$phase left $fault"
    }
}

proc clock_ok {before after clock_pins} {
    global window clock_slew_ps
    foreach pin $clock_pins {
        if {![dict exists $after $pin]} continue
        lassign [dict get $after $pin] - - slew arrival
        lassign [dict get $before $pin] - - old_slew old_arrival
        if {$slew > max($old_slew, $clock_slew_ps)} { return "slew $pin" }
        if {![dict exists $::sink_root $pin]} continue
        lassign [dict get $window [dict get $::sink_root $pin]] low high
        if {$arrival > max($old_arrival, $high) || $arrival < min($old_arrival, $low)} { return "arrival $pin" }
    }
    return ""
}

# Input pins of the tree cells under a net, whose slew the change also moves
proc tree_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} { lappend pins "[[$other getInst] getName]/[[$other getMTerm] getName]" }
        }
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Smaller masters
# ------------------------------------------------------------------------------

proc family {name} {
    if {[regexp {^(.*?)x(\d+)(p\d+)?(f)?(_ASAP7_75t_\w+)$} $name -> base size fraction fast vt]} {
        return [list $base$vt [expr {$size + ($fraction eq "" ? 0 : 0.5)}]]
    }
    return {}
}

set masters_by_family {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set key [family $name]
        if {![llength $key]} continue
        set lib_cell [get_lib_cells -quiet */$name]
        if {![llength $lib_cell] || [get_property [lindex $lib_cell 0] dont_use]} continue
        dict lappend masters_by_family [lindex $key 0] [list [$master getWidth] $name]
    }
}

# Masters of the same function and Vt, narrower than the cell's, smallest first
proc smaller {inst} {
    global masters_by_family
    set master [$inst getMaster]
    set key [family [$master getName]]
    if {![llength $key] || ![dict exists $masters_by_family [lindex $key 0]]} { return {} }
    set result {}
    foreach entry [lsort -integer -index 0 [dict get $masters_by_family [lindex $key 0]]] {
        lassign $entry width name
        if {$width < [$master getWidth]} { lappend result $name }
    }
    return $result
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
set touched {}
set removed {}
set resized {}
set counts {}

proc touch_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set ::touched [$net getName] 1
        }
    }
}

proc try_resize {inst masters pins class clock_pins} {
    global report resized
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    set before [slacks $pins]
    foreach master $masters {
        replace_cell [get_cells [esc $name]] $master
        set after [slacks $pins]
        set fault [slack_ok $before $after]
        if {$fault eq "" && [llength $clock_pins]} { set fault [clock_ok $before $after $clock_pins] }
        if {$fault eq "" && ![llength $clock_pins]} {
            foreach {pin values} $after {
                if {[lindex $values 2] > max([lindex [dict get $before $pin] 2], $::data_slew_ps)} { set fault "slew $pin"; break }
            }
        }
        if {$fault eq ""} { set fault [global_ok] }
        if {$fault eq ""} {
            lappend resized [list $name $old $master $class]
            if {[regsub {_[A-Z]+$} $old ""] ne [regsub {_[A-Z]+$} $master ""]} { touch_nets $inst }
            dict incr ::counts "$class resized"
            return 1
        }
        puts $report "kept $class $name as $old, not $master: $fault"
        replace_cell [get_cells [esc $name]] $old
    }
    dict incr ::counts "$class kept"
    return 0
}

# Dummy loads of the tree builder
set load_names [lsort [dict keys $::loads]]
foreach name $load_names {
    set inst [$block findInst $name]
    set sinks [driver_sinks $inst]
    if {![llength $sinks]} continue
    set held 0
    foreach pin $sinks { if {[dict exists $frozen_sinks $pin]} { set held 1; break } }
    if {$held} { dict incr counts "dummy load held"; continue }
    set clock_pins [concat $sinks [tree_inputs $inst]]
    set pins $clock_pins
    foreach pin $sinks { lappend pins {*}[sink_endpoints $pin] }
    set pins [lsort -unique $pins]
    set before [slacks $pins]
    set input [lindex [get_pins -of_objects [get_cells [esc $name]] -filter "direction==input"] 0]
    set net [get_nets -of_objects $input]
    disconnect_pin $net $input
    set after [slacks $pins]
    set fault [slack_ok $before $after]
    if {$fault eq ""} { set fault [clock_ok $before $after $clock_pins] }
    if {$fault eq ""} { set fault [global_ok] }
    if {$fault ne ""} {
        connect_pin $net $input
        dict incr counts "dummy load kept"
        puts $report "kept dummy load $name: $fault"
        continue
    }
    dict set touched [get_full_name $net] 1
    lappend removed [list $name [[$inst getMaster] getName] "dummy load of the clock tree"]
    delete_instance [get_cells [esc $name]]
    dict incr counts "dummy load removed"
}
phase_check "dummy loads"

# Tree buffers, leaves first
set order {}
dict for {name root} $::tree_cells {
    set inst [$block findInst $name]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match capture_leaf* $name]} continue
    lappend order [list [llength [dict get $::below $name]] $name]
}
foreach entry [lsort -integer -index 0 $order] {
    set name [lindex $entry 1]
    set inst [$block findInst $name]
    set masters [smaller $inst]
    if {![llength $masters]} continue
    set sinks [driver_sinks $inst]
    set held 0
    foreach pin $sinks { if {[dict exists $frozen_sinks $pin]} { set held 1; break } }
    if {$held} { dict incr counts "tree buffer held"; continue }
    set clock_pins [concat $sinks [tree_inputs $inst]]
    set pins $clock_pins
    foreach pin $sinks { lappend pins {*}[sink_endpoints $pin] }
    try_resize $inst [lrange $masters end-4 end] [lsort -unique $pins] "tree buffer" $clock_pins
}
phase_check "tree buffers"

# Hold buffers whose paths hold without them: the loads move to the
# buffer's input net, and move back where a check fails.
proc move_loads {from to pins} {
    foreach pin $pins {
        disconnect_pin $from $pin
        connect_pin $to $pin
    }
}

set hold_names {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend hold_names [$inst getName]
    }
}

# A buffer whose output holds the removal margin is tried: its loads move
# and its input comes off the net, and both go back where an end of its
# paths falls below the lines.
proc try_bypass {name} {
    global hold_removal_ps hold_line report
    set cell [get_cells $name]
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set in_net [get_nets -quiet -of_objects $input]
    set out_net [get_nets -quiet -of_objects $output]
    if {![llength $in_net] || ![llength $out_net] || [llength [get_ports -quiet -of_objects $out_net]]} { return {} }
    set hold [get_property $output slack_min]
    if {$hold eq "" || $hold eq "INF" || $hold - $hold_removal_ps < $hold_line} { return {} }
    set loads [get_pins -quiet -of_objects $out_net -filter "direction==input"]
    if {![llength $loads]} { return {} }
    set inst [[ord::get_db_block] findInst $name]
    set ends [net_ends [[output_iterm $inst] getNet]]
    set before [slacks $ends]
    move_loads $out_net $in_net $loads
    disconnect_pin $in_net $input
    set fault [slack_ok $before [slacks $ends]]
    if {$fault ne ""} {
        connect_pin $in_net $input
        move_loads $in_net $out_net $loads
        puts $report "kept hold buffer $name: $fault"
        return {}
    }
    return [list $name $in_net $out_net $loads $input]
}

# Bypasses go in groups, each timed afresh as a whole; a group that moves
# the design's worst slack goes back and is tried again in quarters.
proc bypass_group {names depth} {
    global removed touched
    set done {}
    foreach name $names {
        set entry [try_bypass $name]
        if {[llength $entry]} { lappend done $entry }
    }
    if {![llength $done]} { return }
    read_extraction
    set fault [global_ok 1]
    if {$fault ne ""} {
        foreach entry $done {
            lassign $entry name in_net out_net loads input
            connect_pin $in_net $input
            move_loads $in_net $out_net $loads
        }
        puts $::report "kept group of [llength $done] hold buffers from [lindex $names 0]: $fault"
        if {$depth == 0 && [llength $names] > 4} {
            set step [expr {([llength $names] + 3) / 4}]
            for {set first 0} {$first < [llength $names]} {incr first $step} {
                bypass_group [lrange $names $first [expr {$first + $step - 1}]] 1
            }
        }
        return
    }
    foreach entry $done {
        lassign $entry name in_net out_net loads
        set inst [[ord::get_db_block] findInst $name]
        dict set ::touched [get_full_name $in_net] 1
        lappend ::removed [list $name [[$inst getMaster] getName] "hold buffer not needed"]
        delete_instance [get_cells $name]
        delete_net $out_net
        dict incr ::counts "hold buffer removed"
    }
}

set candidates {}
foreach name [lsort $hold_names] {
    if {![dict exists $::interface_cells $name]} { lappend candidates $name }
}
set hold_names $candidates
for {set first 0} {$first < [llength $hold_names]} {incr first 100} {
    bypass_group [lrange $hold_names $first [expr {$first + 99}]] 0
}
phase_check "hold buffers"

# Logic with setup slack to spare, largest first
set order {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $::tree_cells [$inst getName]]} continue
    if {[dict exists $::interface_cells [$inst getName]]} continue
    if {[$master getType] ne "CORE" || ![llength [smaller $inst]]} continue
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
    if {![llength $pin]} continue
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup eq "INF" || $setup < $setup_floor + $logic_slack_ps} continue
    lappend order [list [$master getWidth] [$inst getName]]
}
foreach entry [lsort -integer -decreasing -index 0 $order] {
    set inst [$block findInst [lindex $entry 1]]
    set output [output_iterm $inst]
    set pins [net_ends [$output getNet]]
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    try_resize $inst [lrange [smaller $inst] end-1 end] [lsort -unique $pins] logic {}
}
phase_check "logic sizes"

# LVT to RVT in place, for the clock trees alone. The flavours share their
# layout but for the implant, so the wires stay. Registers and logic keep
# LVT: in batches of 250 and less, register swaps took the design's hold
# below the start in 120 of 136 tries, and logic swaps left 1.1 ps at FF.
proc rvt_of {inst} {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} { return "" }
    set master [[ord::get_db] findMaster [regsub {_L$} $name _R]]
    if {$master eq "NULL"} { return "" }
    return [$master getName]
}

set trees {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock] || [rvt_of $inst] eq ""} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP|TIE)} [$master getName]]} continue
    if {[$master isSequential]} continue
    if {[dict exists $::tree_cells [$inst getName]] && ![string match ICG* [$master getName]]
            && ![string match capture_leaf* [$inst getName]]} {
        lappend trees $inst
    }
}
foreach inst $trees {
    set sinks [driver_sinks $inst]
    set held 0
    foreach pin $sinks { if {[dict exists $frozen_sinks $pin]} { set held 1; break } }
    if {$held} { dict incr counts "tree vt held"; continue }
    set clock_pins [concat $sinks [tree_inputs $inst]]
    set pins $clock_pins
    foreach pin $sinks { lappend pins {*}[sink_endpoints $pin] }
    try_resize $inst [list [rvt_of $inst]] [lsort -unique $pins] "tree vt" $clock_pins
}
phase_check "tree flavours"
puts "POWER: $counts"

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------

sta::find_timing_cmd 1
set setup_end [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_end  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts $report [format "End: setup %.1f ps, hold %.1f ps" $setup_end $hold_end]
report_checks -path_delay max -group_path_count 3 > $build_dir/${stage}_edit_setup.rpt
report_checks -path_delay min -group_path_count 3 > $build_dir/${stage}_edit_hold.rpt
close $report

set rerouted {}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
global_route -end_incremental
global_connect
set stream [open $build_dir/${stage}_rerouted.txt w]
puts $stream [join $rerouted \n]
close $stream
save_stage ${stage}_edit

set stream [open $build_dir/${stage}_changes.txt w]
foreach entry $removed { puts $stream [concat removed $entry] }
foreach entry $resized { puts $stream [concat resized $entry] }
close $stream
puts [format "POWER: end setup %.1f ps, hold %.1f ps, %d cells removed, %d resized, %d nets to route" \
    $setup_end $hold_end [llength $removed] [llength $resized] [llength $rerouted]]
exit 0
