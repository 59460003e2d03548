# ==============================================================================
# eco_electrical.tcl   Slew and capacitance round of the functional ECO
# ==============================================================================

set ::clock_tree_built 1
source flow/common.tcl
set step [expr {[info exists ::env(ECO_ROUND_STEP)] ? $::env(ECO_ROUND_STEP) : "drive"}]

# The round takes the name e, so that its files (9_eco_e_edit.odb, 9_eco_e.odb)
# stay apart from the timing rounds of flow/eco_rounds.tcl.
set round        e
set input_stage  9_eco
set output_stage 9_1_eco

# Misses of the limits on the extraction, one corner: pins over the slew
# limit and drivers over their capacitance limit.
proc electrical_misses {} {
    set slew [sta::max_slew_violation_count]
    set cap  [sta::max_capacitance_violation_count]
    return [list $slew $cap]
}

# ------------------------------------------------------------------------------
# Repair step
# ------------------------------------------------------------------------------

# The cone copy hangs new gates on existing nets and drives long wires from
# the flag flops, and the timing rounds repair no slew. Every net with a pin
# over the slew or capacitance limit gets a strong buffer beside its driver.
# A net driven by a new cell has all its loads moved behind the buffer, a
# net driven by a start cell only its new loads, so that no start cell is
# resized or moved. Only new cells move in legalization.
set repair_buffer BUFx4f_ASAP7_75t_L
set repeat_um     80.0

if {$step eq "repair"} {
    source flow/fillers.tcl
    load_stage $input_stage
    read_spef $build_dir/$input_stage.spef
    set_dont_use_cells
    set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
    set block [ord::get_db_block]
    lassign [electrical_misses] slew cap
    puts "ECO round $round: before repair $slew slew and $cap capacitance misses at SS"

    set start {}
    set stream [open $build_dir/eco_start_cells.txt]
    foreach line [split [string trim [read $stream]] \n] {
        dict set start [lindex $line 0] 1
    }
    close $stream

    # Violating pins, as OpenSTA lists them
    set report $build_dir/9_eco_${round}_violators.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set stream [open $report]
    set nets {}
    foreach line [split [read $stream] \n] {
        if {![string match *VIOLATED* $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {![llength $pin]} {
            stage_fail "violating pin [lindex $line 0] not found"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] 1 }
    }
    close $stream

    # The timing rounds leave their dont_touch marks in the database, and a
    # marked load cannot be moved behind a buffer. No start cell is resized
    # here, so the marks are dropped.
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    remove_fillers
    global_route -start_incremental
    set count 0
    set repeaters 0
    set unrepaired 0
    dict for {name flag} $nets {
        set net [$block findNet $name]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
        }
        if {$driver eq ""} {
            puts "ECO round $round: net $name has no cell driver, left as it is"
            incr unrepaired
            continue
        }
        set driver_new [expr {![dict exists $start [[$driver getInst] getName]]}]
        set moved {}
        foreach iterm $loads {
            if {$driver_new || ![dict exists $start [[$iterm getInst] getName]]} {
                lappend moved [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {![llength $moved]} {
            puts "ECO round $round: net $name has no new load, left as it is"
            incr unrepaired
            continue
        }
        lassign [$driver getAvgXY] found x y
        incr count
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $repair_buffer -net [get_nets $name] -load_pins $moved \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_patch_drive_${count}_ -net_name eco_patch_drive_net_${count}_]]
        if {$buffer eq "NULL" || $buffer eq ""} {
            stage_fail "no buffer inserted on $name"
        }
        # A buffer beside the driver still drives the whole wire: run 40 left
        # loads 160 to 210 um away at up to 574 ps. Each load farther than
        # repeat_um from its driver gets repeaters on the straight line
        # towards it, one every repeat_um, each driving that load alone.
        foreach pin $moved {
            set load [sta::sta_to_db_pin $pin]
            set dx [ord::dbu_to_microns $x]
            set dy [ord::dbu_to_microns $y]
            lassign [$load getAvgXY] found lx ly
            set lx [ord::dbu_to_microns $lx]
            set ly [ord::dbu_to_microns $ly]
            while {1} {
                set span [expr {abs($lx - $dx) + abs($ly - $dy)}]
                if {$span <= $repeat_um} break
                set fraction [expr {$repeat_um / $span}]
                set dx [expr {$dx + ($lx - $dx) * $fraction}]
                set dy [expr {$dy + ($ly - $dy) * $fraction}]
                incr repeaters
                set load_net [get_nets -quiet [[$load getNet] getName]]
                if {![llength $load_net]} {
                    stage_fail "net [[$load getNet] getName] not found"
                }
                set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell $repair_buffer \
                    -net $load_net -load_pins [list $pin] -location [list $dx $dy] \
                    -buffer_name eco_patch_repeat_${repeaters}_ -net_name eco_patch_repeat_net_${repeaters}_]]
                if {$repeater eq "NULL" || $repeater eq ""} {
                    stage_fail "no repeater inserted towards [get_full_name $pin]"
                }
            }
        }
    }
    puts "ECO round $round: [dict size $nets] nets over a limit, $count buffered, $repeaters repeaters towards far loads, $unrepaired left"

    set added {}
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
            continue
        }
        lappend added $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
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

    set stream [open $build_dir/9_eco_${round}_changed.txt w]
    foreach inst $added {
        puts $stream [list [$inst getName] added [[$inst getMaster] getName] [$inst getLocation]]
    }
    close $stream
    dict for {name flag} $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO round $round: [llength $added] cells added or resized, [dict size $nets] nets to route"
    global_route -end_incremental
    global_connect
    save_stage 9_eco_${round}_edit
    exit 0
}

# ------------------------------------------------------------------------------
# Measure step
# ------------------------------------------------------------------------------

if {$step eq "measure"} {
    load_stage $::env(INPUT)
    read_spef $build_dir/$::env(INPUT).spef
    lassign [electrical_misses] slew cap
    puts "ECO round $round: $slew slew and $cap capacitance misses at [lindex $corners 0]"
    report_check_types -max_slew -max_capacitance -violators
    exit 0
}

if {$step ne "drive"} {
    stage_fail "unknown ECO electrical step $step"
}

# ------------------------------------------------------------------------------
# Drive
# ------------------------------------------------------------------------------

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

proc log_lines {file pattern} {
    set stream [open $file]
    set lines [lsearch -all -inline [split [read $stream] \n] $pattern]
    close $stream
    return $lines
}

if {[run_script flow/eco_electrical.tcl 9_eco_${round}_repair.log ECO_ROUND_STEP=repair]} {
    stage_fail "repair step failed; see 9_eco_${round}_repair.log"
}
set record [log_lines $build_dir/9_eco_${round}_repair.log {ECO round*}]

# Route, and where a pin has lost its access point, route again with the
# wires around it taken off, as the timing rounds do
for {set attempt 0} {1} {incr attempt} {
    set access_file $build_dir/9_eco_${round}_access.txt
    set code [run_script flow/eco.tcl 9_eco_${round}_route_$attempt.log ECO_STEP=route ROUND=$round ACCESS_OUT=$access_file]
    if {$code == 0} break
    if {$code != 3 || $attempt >= 3} {
        stage_fail "route failed; see 9_eco_${round}_route_$attempt.log"
    }
    set stream [open $access_file]
    set pin [string trim [lindex [split [read $stream] \n] 0]]
    close $stream
    set halo [expr {2.0 * ($attempt + 1)}]
    lappend record "ECO round $round: no access point at $pin, wires within $halo um taken off"
    if {[run_script flow/eco.tcl 9_eco_${round}_access_$attempt.log ECO_STEP=access ROUND=$round PIN=$pin HALO_UM=$halo]} {
        stage_fail "access step failed"
    }
}
set violations ""
foreach line [log_lines $build_dir/9_eco_${round}_route_$attempt.log {Router violations:*}] {
    regexp {^Router violations: (\d+)} $line -> violations
}
if {$violations eq ""} {
    stage_fail "route reports no violation count"
}
lappend record "ECO round $round: $violations router violations"
if {$violations != 0} {
    stage_fail "route left $violations violations; see 9_eco_${round}_drc.rpt"
}

set ::env(DB) $build_dir/9_eco_$round.odb
set ::env(SPEF) $build_dir/9_eco_$round.spef
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl > $build_dir/9_eco_${round}_extract.log 2>@1

foreach corner $corners {
    if {[run_script flow/eco_electrical.tcl 9_eco_${round}_measure_$corner.log ECO_ROUND_STEP=measure \
            INPUT=9_eco_$round CORNERS=$corner]} {
        stage_fail "measure at $corner failed"
    }
    lappend record {*}[log_lines $build_dir/9_eco_${round}_measure_$corner.log {ECO round*}]
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

file copy -force $build_dir/9_eco_$round.spef $build_dir/$output_stage.spef
load_stage 9_eco_$round
read_spef $build_dir/9_eco_$round.spef

# Start cells against the start: none may move or change
set block [ord::get_db_block]
set moved 0
set stream [open $build_dir/eco_start_cells.txt]
foreach line [split [string trim [read $stream]] \n] {
    lassign $line name master location
    lassign $location x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] ix iy
    if {[[$inst getMaster] getName] ne $master || $ix != $x || $iy != $y} { incr moved }
}
close $stream
lappend record "ECO round $round: start cells moved or changed $moved"
save_stage $output_stage
source flow/report.tcl
report_stage $output_stage

set stream [open $build_dir/eco_electrical.rpt w]
puts $stream [join $record \n]
close $stream
puts [join $record \n]
if {$moved} {
    stage_fail "$moved start cells moved or changed"
}
