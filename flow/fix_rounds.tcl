# ==============================================================================
# fix_rounds.tcl   Routing, extraction and repair rounds of release 1.4
# ==============================================================================

# Each step runs in a session of its own, as in the timing ECO stage: its
# route and access steps (flow/eco.tcl) route a round's edited database,
# flow/extract.tcl extracts it, and the steps below measure the new paths
# and repair their setup and hold misses for the next round.
set ::clock_tree_built 1
source flow/common.tcl
set step [expr {[info exists ::env(ECO_ROUND_STEP)] ? $::env(ECO_ROUND_STEP) : "drive"}]

# Hold is counted as missed below 5 ps, as in the timing ECO stage, since
# the flow times the scan paths with the functional uncertainty.
set hold_margin_ps  5
set hold_buffer     BUFx2_ASAP7_75t_L
set hold_buffer_max 4

proc endpoint_pins {} {
    global build_dir
    set stream [open $build_dir/eco_endpoints.txt]
    set names [split [string trim [read $stream]] \n]
    close $stream
    set pins {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            stage_fail "no pin $name"
        }
        lappend pins $pin
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Measure: new paths at one corner
# ------------------------------------------------------------------------------

# Writes OUT with one line a pin: name, setup and hold slack in ps.
if {$step eq "measure"} {
    load_stage $::env(INPUT)
    read_spef $build_dir/$::env(INPUT).spef
    set out [open $::env(OUT) w]
    foreach pin [endpoint_pins] {
        puts $out [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    close $out
    exit 0
}

# ------------------------------------------------------------------------------
# Repair: new paths short of setup or hold
# ------------------------------------------------------------------------------

# New endpoints short of setup are repaired with every start cell held, and
# each new endpoint short of the hold margin gets buffers in front of its
# pin, on a net of its own, until the margin is met. Only new and resized
# cells move in legalization. Exits with status 3 when no endpoint is short.
if {$step eq "repair"} {
    source flow/fillers.tcl
    set round $::env(ROUND)
    load_stage $::env(INPUT)
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$::env(INPUT).spef
    }
    set_dont_use_cells
    set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
    set block [ord::get_db_block]

    set short {}
    set slow 0
    foreach pin [endpoint_pins] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold_margin_ps} { lappend short $pin }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < 0} { incr slow }
    }
    if {![llength $short] && !$slow} {
        puts "ECO round $round: no new endpoint short of hold or setup"
        exit 3
    }

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
    }
    proc changed_cell {inst} {
        upvar before before
        set name [$inst getName]
        return [expr {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]}]
    }
    remove_fillers
    global_route -start_incremental
    set count 0
    set nets {}

    # Setup of the new paths is repaired with the start cells held: only
    # new cells are sized, and buffers are added.
    if {$slow} {
        set stream [open $build_dir/eco_start_cells.txt]
        foreach line [split [string trim [read $stream]] \n] {
            set cell [get_cells -quiet [lindex $line 0]]
            if {[llength $cell]} { set_dont_touch $cell }
        }
        close $stream
        puts "ECO round $round: $slow new endpoints short of setup"
        repair_timing -setup -setup_margin 0 -max_utilization 85
        foreach inst [$block getInsts] {
            if {![changed_cell $inst]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set nets [[$iterm getNet] getName] 1 }
            }
        }
    }
    foreach pin $short {
        set name [get_full_name $pin]
        for {set added 0} {$added < $hold_buffer_max} {incr added} {
            set slack [get_property [get_pins $name] slack_min]
            if {$slack >= $hold_margin_ps} break
            incr count
            set old [[[sta::sta_to_db_pin [get_pins $name]] getNet] getName]
            # The buffer's name takes a number after the one given
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $name] \
                -buffer_name fix_patch_hold_${round}_${count}_ -net_name fix_patch_hold_net_${round}_${count}_]]
            if {$buffer eq "NULL" || $buffer eq ""} {
                stage_fail "no hold buffer inserted at $name"
            }
            dict set nets $old 1
            dict set nets [[[$buffer findITerm Y] getNet] getName] 1
            puts [format "ECO round %s: %s at %.1f ps of hold, buffer %s" $round $name $slack [$buffer getName]]
        }
    }

    # Only new and resized cells move
    set added {}
    foreach inst [$block getInsts] {
        if {[changed_cell $inst]} {
            lappend added $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name state} $before {
        set inst [$block findInst $name]
        set status [lindex $state 0]
        if {$inst ne "NULL" && [$inst getPlacementStatus] ne $status} { $inst setPlacementStatus $status }
    }
    check_placement -verbose

    set stream [open $build_dir/9_eco_${round}_changed.txt w]
    foreach inst $added {
        puts $stream [list [$inst getName] added [[$inst getMaster] getName] [$inst getLocation]]
    }
    close $stream
    dict for {name flag} $nets {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO round $round: $count hold buffers, [llength $added] cells added or resized, [dict size $nets] nets to route"
    global_route -end_incremental
    global_connect
    save_stage 9_eco_${round}_edit
    exit 0
}

if {$step ne "drive"} {
    stage_fail "unknown ECO round step $step"
}

# ------------------------------------------------------------------------------
# Drive
# ------------------------------------------------------------------------------

source flow/report.tcl
set rounds 3
set access_attempts 3

proc run_script {script log args} {
    global build_dir
    set command [list env {*}$args openroad -no_init -no_splash -exit -threads $::env(THREADS) $script]
    set code [catch {exec {*}$command > $build_dir/$log 2>@1} result options]
    if {!$code} { return 0 }
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
        stage_fail "$script: $result"
    }
    return [lindex [dict get $options -errorcode] 2]
}

proc read_rows {file} {
    set stream [open $file]
    set rows [split [string trim [read $stream]] \n]
    close $stream
    return $rows
}

set record {}
set timing {}
set final ""
for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
        set code [run_script flow/fix_rounds.tcl 9_eco_${round}_repair.log ECO_ROUND_STEP=repair ROUND=$round INPUT=$final]
        if {$code == 3} {
            lappend record "ECO round $round: no new endpoint short of setup or hold with both corners loaded"
            set misses 0
            break
        }
        if {$code} {
            stage_fail "repair step of round $round failed; see 9_eco_${round}_repair.log"
        }
        lappend record {*}[lsearch -all -inline [read_rows $build_dir/9_eco_${round}_repair.log] {ECO round*}]
    }

    # Route, and where pins have lost their access points (DRT-1231), route
    # again with the wires around each taken off. The router names every
    # such pin of an attempt in its log; release 1.2's rounds took the first
    # alone, and the lane's trial on run 62's database then spent a route
    # of about 10 minutes on each of three pins named in its first attempt.
    for {set attempt 0} {1} {incr attempt} {
        set access_file $build_dir/9_eco_${round}_access.txt
        set log 9_eco_${round}_route_$attempt.log
        set code [run_script flow/eco.tcl $log ECO_STEP=route ROUND=$round ACCESS_OUT=$access_file]
        if {$code == 0} break
        if {$code != 3 || $attempt >= $access_attempts} {
            stage_fail "route of round $round failed; see $log"
        }
        set pins {}
        foreach line [read_rows $build_dir/$log] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] && $pin ni $pins} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} {
            stage_fail "route of round $round names no pin without access; see $log"
        }
        set halo [expr {2.0 * ($attempt + 1)}]
        foreach pin $pins {
            set index [lsearch -exact $pins $pin]
            lappend record "ECO round $round: no access point at $pin, wires within $halo um taken off"
            if {[run_script flow/eco.tcl 9_eco_${round}_access_${attempt}_$index.log ECO_STEP=access ROUND=$round \
                    PIN=$pin HALO_UM=$halo]} {
                stage_fail "access step of round $round failed"
            }
            lappend record {*}[lsearch -all -inline [read_rows $build_dir/9_eco_${round}_access_${attempt}_$index.log] {ECO:*}]
        }
    }
    set violations ""
    foreach line [read_rows $build_dir/9_eco_${round}_route_$attempt.log] {
        regexp {^Router violations: (\d+)} $line -> violations
    }
    if {$violations eq ""} {
        stage_fail "route of round $round reports no violation count"
    }
    lappend record "ECO round $round: $violations router violations"
    if {$violations != 0} {
        stage_fail "route of round $round left $violations violations; see 9_eco_${round}_drc.rpt"
    }

    set ::env(DB) $build_dir/9_eco_$round.odb
    set ::env(SPEF) $build_dir/9_eco_$round.spef
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl > $build_dir/9_eco_${round}_extract.log 2>@1
    set final 9_eco_$round

    # New paths, one corner a session, as sign-off times them
    set misses 0
    foreach corner $corners {
        set out $build_dir/9_eco_${round}_$corner.timing
        if {[run_script flow/fix_rounds.tcl 9_eco_${round}_measure_$corner.log ECO_ROUND_STEP=measure \
                INPUT=$final CORNERS=$corner OUT=$out]} {
            stage_fail "timing of round $round at $corner failed"
        }
        set worst_setup 1e9
        set worst_hold 1e9
        foreach row [read_rows $out] {
            lassign $row pin setup hold
            if {$setup ne "" && $setup < $worst_setup} { set worst_setup $setup }
            if {$hold ne "" && $hold < $worst_hold} { set worst_hold $hold }
            if {$hold ne "" && $hold < $hold_margin_ps} { incr misses }
            if {$corner eq "ss" && $setup ne "" && $setup < 0} { incr misses }
        }
        dict set timing $round $corner [list $worst_setup $worst_hold]
        lappend record [format "ECO round %s: new paths at %s, setup %.1f ps, hold %.1f ps" $round $corner $worst_setup $worst_hold]
    }
    puts [join [lrange $record end-3 end] \n]
    if {!$misses} break
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

if {$misses} {
    lappend record "ECO: $misses new endpoints still short of setup or hold after $rounds rounds"
}

load_stage $final
foreach corner $corners {
    read_spef -corner $corner $build_dir/$final.spef
}
file copy -force $build_dir/$final.spef $build_dir/9_eco.spef
report_stage 9_eco
save_stage 9_eco

# Start cells against the start: none may move or change
set block [ord::get_db_block]
set moved 0
set removed 0
set start_names {}
foreach row [read_rows $build_dir/eco_start_cells.txt] {
    lassign $row name master location orient
    dict set start_names $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [list $master $location $orient]} {
        incr moved
        puts "ECO: start cell $name moved or changed"
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} { incr added }
}
lappend record "ECO: start cells moved or changed $moved, removed $removed; cells added $added"
if {$moved} {
    stage_fail "$moved start cells moved or changed"
}

# Nets whose wires differ from the start's, new nets included
set start {}
foreach row [read_rows $build_dir/eco_start_wires.txt] {
    dict set start [lindex $row 0] [lrange $row 1 end]
}
set changed_wires {}
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $start $name] || [dict get $start $name] ne [list [$wire length] [$wire count]]} {
        lappend changed_wires $name
    }
}

set stream [open $build_dir/eco_patch.rpt w]
foreach line [read_rows $build_dir/eco_patch_edits.rpt] {
    puts $stream $line
}
puts $stream "\nRounds"
foreach line $record {
    puts $stream "  $line"
}
set last [lindex [dict keys $timing] end]
puts $stream "\nNew paths on the extraction of 9_eco_$last, worst slack in ps"
puts $stream [format "  %-8s %10s %10s" corner setup hold]
foreach corner $corners {
    lassign [dict get $timing $last $corner] setup hold
    puts $stream [format "  %-8s %10.1f %10.1f" $corner $setup $hold]
}
puts $stream "\nWhole design on 9_eco_$last"
foreach line [read_rows $build_dir/9_eco.rpt] {
    puts $stream "  $line"
}
puts $stream "\nNets whose routing differs from the start: [llength $changed_wires]"
foreach name [lsort $changed_wires] {
    puts $stream "  $name"
}
close $stream
exit 0
