# ==============================================================================
# power_hold.tcl   Timing rounds on a routed power recovery
# ==============================================================================

# The recovery judges each change on the start's extraction, where a
# resized clock buffer keeps its old wires. Routed and extracted afresh,
# release 1.3's top read 20 to 50 ps more skew on ring-clock leaves whose
# buffers had been stepped down (clkbuf_leaf_82 and 83 of ring_clk), and
# three scan-in pins of u_ring missed hold at SS by up to 4.3 ps. This
# stage reads the routed recovery with its own extraction and, in rounds,
# brings every endpoint back to the start's lines:
#   - electrical: each driver over its capacitance limit, or of a pin within
#     the start's slew room of the slew limit, goes back to its start master
#     where the recovery stepped it down, or else one size up (run 51's
#     sign-off found 20 NAND2 drivers that the recovery had stepped down
#     from x2 to x1p5 over their 23.04 fF limit, and a lane input pin at
#     319.8 ps of slew behind an inverter stepped down from x3 to x1);
#   - hold: each endpoint below the start's worst hold slack plus a guard
#     gets buffers in front of its pin, on a net of its own;
#   - setup: each endpoint below the start's worst setup slack plus a guard
#     gets the cells of its worst path sized up, one at a time, where that
#     gains.
# Each round is routed, extracted and measured again. Steps run in sessions
# of their own (POWER_HOLD_STEP): repair, route, access and the drive.
set ::clock_tree_built 1
source flow/common.tcl
source flow/fillers.tcl
set step [expr {[info exists ::env(POWER_HOLD_STEP)] ? $::env(POWER_HOLD_STEP) : "drive"}]
set source 9_power
set stage  9_power_hold

# Guards over the start's worst slacks. The hold buffers' own wires add
# delay once routed, so hold only gains from routing them; the guards cover
# the other nets that a round reroutes.
set hold_guard_ps    2.0
set setup_guard_ps   0.5
set hold_buffer      BUFx2_ASAP7_75t_L
set hold_buffer_max  4
# A hold buffer goes only where the endpoint keeps this much setup slack
# above the start's worst, so that no new critical path appears.
set setup_room_ps    30.0
set rounds           3
set access_attempts  3
# Release 1.2's worst slew pin had 4.5 ps to spare against the limit
set slew_room_ps     4.5

# The start's worst slacks, as the recovery's edit step read them on
# release 1.2's routed database.
proc start_lines {} {
    global build_dir source
    set file $build_dir/${source}_edits.rpt
    if {![file readable $file]} {
        stage_fail "no recovery report $file"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {Start: setup ([-0-9.]+) ps, hold ([-0-9.]+) ps} $text -> setup hold]} {
        stage_fail "no start slacks in $file"
    }
    return [list $setup $hold]
}
lassign [start_lines] setup_floor hold_floor
set hold_line  [expr {$hold_floor + $hold_guard_ps}]
set setup_line [expr {$setup_floor + $setup_guard_ps}]

proc load_round {name} {
    global build_dir corners
    load_stage $name
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$name.spef
    }
}

# Worst slacks of every endpoint, both corners: {pin setup hold} in ps,
# ports left out.
proc endpoint_rows {} {
    set rows {}
    foreach pin [sta::endpoints] {
        if {[$pin is_top_level_port]} continue
        lappend rows [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    return $rows
}

proc short_rows {rows} {
    global hold_line setup_line
    set hold {}
    set setup {}
    foreach row $rows {
        lassign $row name slack_setup slack_hold
        if {$slack_hold ne "INF" && $slack_hold < $hold_line} { lappend hold $row }
        if {$slack_setup ne "INF" && $slack_setup < $setup_line} { lappend setup $row }
    }
    return [list [lsort -real -index 2 $hold] [lsort -real -index 1 $setup]]
}

# Drivers short of the electrical limits: over their capacitance limit, or
# driving a pin within slew_room_ps of the slew limit. The slew limit of the
# constraints is tightened by the room for the report and set back after.
# Each corner is reported on its own, as the worst pins by slack with their
# state; report_check_types -violators and the violation counts saw only
# SS here, and missed two drivers over their limit at FF alone (run 52).
# Returns {instance {reason ...}}.
set electrical_rows 2000
proc electrical_drivers {} {
    global level slew_room_ps corners electrical_rows
    set stream [open sdc/$level.sdc]
    set text [read $stream]
    close $stream
    if {![regexp {set_max_transition\s+(\S+)\s+\[current_design\]} $text -> limit]} {
        stage_fail "no design slew limit in sdc/$level.sdc"
    }
    set_max_transition [expr {$limit - $slew_room_ps}] [current_design]
    set drivers {}
    foreach corner $corners {
        foreach check {max_slew max_capacitance} {
            sta::redirect_string_begin
            report_check_types -$check -max_count $electrical_rows -scenes $corner
            set text [sta::redirect_string_end]
            set rows 0
            set misses 0
            foreach line [split $text \n] {
                if {![regexp {^\s*(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\((VIOLATED|MET)\)\s*$} $line -> name - - - state]} continue
                incr rows
                if {$state ne "VIOLATED"} continue
                incr misses
                set pin [get_pins -quiet $name]
                if {![llength $pin]} {
                    stage_fail "electrical miss at $name, no such pin"
                }
                set net [get_nets -quiet -of_objects $pin]
                set driver {}
                if {[llength $net]} {
                    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
                }
                if {[llength $driver] != 1} {
                    stage_fail "electrical miss at $name has no single cell driver"
                }
                set inst [sta::sta_to_db_inst [$driver instance]]
                if {[[$inst getMaster] isBlock]} {
                    stage_fail "electrical miss at $name is driven by the block [$inst getName]"
                }
                dict lappend drivers [$inst getName] "$corner [string trim $line]"
            }
            if {!$rows} {
                stage_fail "no $check row read at $corner"
            }
            if {$misses >= $electrical_rows} {
                stage_fail "the $check report at $corner ends inside its misses"
            }
        }
    }
    set_max_transition $limit [current_design]
    return $drivers
}

# ------------------------------------------------------------------------------
# Repair step
# ------------------------------------------------------------------------------

# Exits with status 3 when no endpoint is short.
if {$step eq "repair"} {
    set round $::env(ROUND)
    set input $::env(INPUT)
    load_round $input
    set_dont_use_cells
    set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
    set block [ord::get_db_block]

    lassign [short_rows [endpoint_rows]] short_hold short_setup
    set electrical [electrical_drivers]
    puts [format "POWER HOLD round %s: lines setup %.1f ps, hold %.1f ps; %d endpoints short of hold, %d of setup, %d drivers short of the electrical limits" \
        $round $setup_line $hold_line [llength $short_hold] [llength $short_setup] [dict size $electrical]]
    if {![llength $short_hold] && ![llength $short_setup] && ![dict size $electrical]} {
        exit 3
    }

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
    }
    set changes [open $build_dir/${stage}_changes.txt a]
    set nets {}
    proc touch {inst} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set ::nets [$net getName] 1
            }
        }
    }
    remove_fillers
    global_route -start_incremental

    # Setup: the cells of each short endpoint's worst path, from the
    # endpoint back, each tried at the next wider master of its function and
    # Vt. A size stays if the endpoint gains, and neither its own hold nor
    # the design's worst hold drops below the line where it was above;
    # replace_cell drops the cell's parasitics, so the
    # extraction is read again before each judgement.
    proc family {name} {
        if {[regexp {^(.*?)x(\d+)(p\d+)?(f)?(_ASAP7_75t_\w+)$} $name -> base size fraction fast vt]} {
            return [list $base$vt [expr {$size + ($fraction eq "" ? 0 : 0.5)}]]
        }
        return {}
    }
    set db [ord::get_db]
    set by_family {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set key [family [$master getName]]
            if {![llength $key]} continue
            set lib_cell [get_lib_cells -quiet */[$master getName]]
            if {![llength $lib_cell] || [get_property [lindex $lib_cell 0] dont_use]} continue
            dict lappend by_family [lindex $key 0] [list [$master getWidth] [$master getName]]
        }
    }
    proc wider {inst} {
        global by_family
        set master [$inst getMaster]
        set key [family [$master getName]]
        if {![llength $key] || ![dict exists $by_family [lindex $key 0]]} { return "" }
        foreach entry [lsort -integer -index 0 [dict get $by_family [lindex $key 0]]] {
            lassign $entry width name
            if {$width > [$master getWidth]} { return $name }
        }
        return ""
    }
    proc reread {} {
        global build_dir corners input
        foreach corner $corners {
            read_spef -corner $corner $build_dir/$input.spef
        }
        sta::find_timing_cmd 1
    }
    # Electrical: start masters back where the recovery stepped a driver
    # down, else one size up, in up to three passes with the extraction read
    # again after each.
    set start_masters {}
    set stream [open $build_dir/${source}_changes.txt]
    foreach line [split [read $stream] \n] {
        if {[lindex $line 0] eq "resized"} {
            dict set start_masters [string map {\\ {}} [lindex $line 1]] [lindex $line 2]
        }
    }
    close $stream
    set resized 0
    for {set pass 1} {$pass <= 3 && [dict size $electrical]} {incr pass} {
        dict for {name reasons} $electrical {
            set inst [$block findInst $name]
            set old [[$inst getMaster] getName]
            if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne $old} {
                set new [dict get $start_masters $name]
                set kind "start master"
            } else {
                set new [wider $inst]
                set kind "one size up"
            }
            if {$new eq ""} {
                stage_fail "no wider master for $name ($old): [lindex $reasons 0]"
            }
            replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
            dict set start_masters $name $new
            incr resized
            touch $inst
            puts $changes [list resized $name $old $new electrical [lindex [lindex $reasons 0] 1]]
            puts [format "POWER HOLD round %s: %s %s to %s (%s), %s" $round $name $old $new $kind [lindex $reasons 0]]
        }
        reread
        set electrical [electrical_drivers]
    }
    if {[dict size $electrical]} {
        stage_fail "[dict size $electrical] drivers still short of the electrical limits after three passes"
    }
    if {$resized} {
        lassign [short_rows [endpoint_rows]] short_hold short_setup
    }

    foreach row $short_setup {
        set name [lindex $row 0]
        set path [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1]
        set cells {}
        foreach point [lreverse [get_property [lindex $path 0] points]] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [lsearch -exact $cells $inst] >= 0} continue
            if {[regexp {^(clkbuf|clkload|cts)} [$inst getName]]} continue
            lappend cells $inst
        }
        foreach inst $cells {
            set slack [get_property [get_pins $name] slack_max]
            if {$slack >= $setup_line} break
            set old [[$inst getMaster] getName]
            set new [wider $inst]
            if {$new eq ""} continue
            set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
            set end_hold_before [get_property [get_pins $name] slack_min]
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$new] 0]
            reread
            set gained [get_property [get_pins $name] slack_max]
            set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
            set end_hold_after [get_property [get_pins $name] slack_min]
            if {$gained > $slack + 0.05 && $hold_after >= min($hold_before, $hold_line)
                && $end_hold_after >= min($end_hold_before, $hold_line)} {
                incr resized
                touch $inst
                puts $changes [list resized [$inst getName] $old $new "setup size" $name]
                puts [format "POWER HOLD round %s: %s %s to %s, %s setup %.1f to %.1f ps" \
                    $round [$inst getName] $old $new $name $slack $gained]
            } else {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$old] 0]
                reread
            }
        }
    }

    # Hold: buffers in front of each short pin, until it holds, where the
    # endpoint keeps its setup room.
    set added 0
    if {$resized} {
        lassign [short_rows [endpoint_rows]] short_hold short_setup
    }
    foreach row $short_hold {
        set name [lindex $row 0]
        for {set count 0} {$count < $hold_buffer_max} {incr count} {
            set pin [get_pins $name]
            set slack [get_property $pin slack_min]
            if {$slack >= $hold_line} break
            if {[get_property $pin slack_max] < $setup_floor + $setup_room_ps} {
                puts [format "POWER HOLD round %s: %s short of hold (%.1f ps) has no setup room" $round $name $slack]
                break
            }
            incr added
            set old [[[sta::sta_to_db_pin $pin] getNet] getName]
            # insert_buffer appends a number to the names given
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
                -buffer_name power_hold_${round}_${added}_ -net_name power_hold_net_${round}_${added}_]]
            if {$buffer eq "NULL" || $buffer eq ""} {
                stage_fail "no hold buffer inserted at $name"
            }
            dict set nets $old 1
            dict set nets [[[$buffer findITerm Y] getNet] getName] 1
            puts $changes [list added [$buffer getName] $hold_buffer "hold buffer" $name]
            puts [format "POWER HOLD round %s: %s at %.1f ps of hold, buffer %s" $round $name $slack [$buffer getName]]
        }
    }
    close $changes

    # Only new and resized cells move
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
            lappend moved $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name state} $before {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] ne [lindex $state 0]} {
            $inst setPlacementStatus [lindex $state 0]
        }
    }
    check_placement -verbose
    foreach inst $moved { touch $inst }
    set stream [open $build_dir/${stage}_rerouted.txt a]
    dict for {name flag} $nets {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts $stream $name
    }
    close $stream
    puts "POWER HOLD round $round: $added hold buffers, $resized cells sized up, [dict size $nets] nets to route"
    global_route -end_incremental
    global_connect
    save_stage ${stage}_${round}_edit
    exit 0
}

# ------------------------------------------------------------------------------
# Route step
# ------------------------------------------------------------------------------

# A pin without an access point (DRT-1231) is written to ACCESS_OUT for the
# access step, and the step leaves with status 3.
if {$step eq "route"} {
    set round $::env(ROUND)
    read_db $build_dir/${stage}_${round}_edit.odb
    set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
    utl::teeStringBegin
    set code [catch {detailed_route -output_drc $build_dir/${stage}_${round}_drc.rpt -verbose 1} result]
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
    write_db $build_dir/${stage}_$round.odb
    exit 0
}

# ------------------------------------------------------------------------------
# Access step
# ------------------------------------------------------------------------------

# The wires of every net at the named pin's cell and its neighbours are taken
# off, so that the router draws them afresh with new access points.
if {$step eq "access"} {
    set round $::env(ROUND)
    read_db $build_dir/${stage}_${round}_edit.odb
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
    set stream [open $build_dir/${stage}_rerouted.txt a]
    dict for {net_name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts $stream $net_name
    }
    close $stream
    puts "POWER HOLD: wires of [dict size $nets] nets within $::env(HALO_UM) um of $name taken off"
    write_db $build_dir/${stage}_${round}_edit.odb
    exit 0
}

if {$step ne "drive"} {
    stage_fail "unknown power hold step $step"
}

# ==============================================================================
# Drive
# ==============================================================================

proc run_step {step log args} {
    global build_dir
    set command [list env POWER_HOLD_STEP=$step {*}$args openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/power_hold.tcl]
    set code [catch {exec {*}$command > $build_dir/$log 2>@1} result options]
    if {!$code} { return 0 }
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
        stage_fail "power hold step $step: $result"
    }
    return [lindex [dict get $options -errorcode] 2]
}

proc extract {name} {
    global build_dir
    set ::env(DB) $build_dir/$name.odb
    set ::env(SPEF) $build_dir/$name.spef
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl > $build_dir/${name}_extract.log 2>@1
}

source flow/report.tcl
foreach file [list ${stage}_changes.txt ${stage}_rerouted.txt] {
    file delete -force $build_dir/$file
    close [open $build_dir/$file w]
}
set record [list [format "POWER HOLD: start lines setup %.1f ps, hold %.1f ps (start %.1f and %.1f)" \
    $setup_line $hold_line $setup_floor $hold_floor]]
set input $source
for {set round 1} {$round <= $rounds} {incr round} {
    set code [run_step repair ${stage}_${round}_repair.log ROUND=$round INPUT=$input]
    lappend record {*}[lsearch -all -inline [split [exec cat $build_dir/${stage}_${round}_repair.log] \n] {POWER HOLD*}]
    if {$code == 3} break
    if {$code} {
        stage_fail "repair of round $round failed; see ${stage}_${round}_repair.log"
    }
    for {set attempt 0} {1} {incr attempt} {
        set access_file $build_dir/${stage}_${round}_access.txt
        set code [run_step route ${stage}_${round}_route_$attempt.log ROUND=$round ACCESS_OUT=$access_file]
        if {$code == 0} break
        if {$code != 3 || $attempt >= $access_attempts} {
            stage_fail "route of round $round failed; see ${stage}_${round}_route_$attempt.log"
        }
        set stream [open $access_file]
        set pin [string trim [read $stream]]
        close $stream
        lappend record "POWER HOLD round $round: no access point at $pin, attempt [expr {$attempt + 1}]"
        if {[run_step access ${stage}_${round}_access_$attempt.log ROUND=$round PIN=$pin HALO_UM=[expr {2.0 * ($attempt + 1)}]]} {
            stage_fail "access step of round $round failed"
        }
    }
    set violations [exec grep -h {^Router violations} $build_dir/${stage}_${round}_route_$attempt.log]
    lappend record "POWER HOLD round $round: $violations"
    if {![regexp {: 0$} $violations]} {
        stage_fail "round $round left router violations; see ${stage}_${round}_drc.rpt"
    }
    extract ${stage}_$round
    set input ${stage}_$round
}
if {$round > $rounds} {
    # The last round's result is measured once more
    set code [run_step repair ${stage}_check.log ROUND=check INPUT=$input]
    if {$code != 3} {
        stage_fail "endpoints still short after $rounds rounds; see ${stage}_check.log"
    }
}
foreach line $record { puts $line }

load_round $input
file copy -force $build_dir/$input.spef $build_dir/$stage.spef
report_stage $stage
save_stage $stage
set stream [open $build_dir/${stage}_rounds.rpt w]
puts $stream [join $record \n]
close $stream
exit 0
