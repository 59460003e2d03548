# ==============================================================================
# eco.tcl   Timing ECO on the routed database
# ==============================================================================

# The stage runs each step of a round in a session of its own (ECO_STEP):
# edit, route and extraction. A detailed route that follows edits in the same
# session stopped on DRT-1231 at an untouched flop, and a second route in
# that session ended with 760 violations (run 25).
set ::clock_tree_built 1
source flow/common.tcl
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "drive"}]
set round_stage [expr {[info exists ::env(ROUND)] ? "9_eco_$::env(ROUND)" : ""}]

# Sign-off's clock-pin slew limit at the typical corner on ASAP7, and the
# cell libraries' default_max_transition.
set clock_slew_limit_ps 60
set slew_limit_ps       320

# ------------------------------------------------------------------------------
# Clock-pin slew at the typical corner
# ------------------------------------------------------------------------------

# Sign-off judges clock-pin slew at the typical corner alone, so this step
# loads only that corner. Register and SRAM clock pins above LIMIT_PS are
# written to OUT as: pin, slew in ps, driving instance.
if {$step eq "clock_slew"} {
    load_stage $::env(INPUT)
    read_spef $build_dir/$::env(INPUT).spef
    set pins {}
    foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { lappend pins $pin }
    }
    set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
    if {[llength $srams]} {
        lappend pins {*}[get_pins -of_objects $srams -filter "lib_pin_name == clk"]
    }

    # The tree's own buffers too: in run 27 a CCLK node driving twelve leaves
    # over column 2 left them an input edge slow enough for a leaf to take
    # 88 ps, where the other columns' leaves took about 40.
    foreach cell [concat [get_cells -quiet clkbuf_*] [get_cells -quiet cclk_*]] {
        set input [get_pins -quiet [get_full_name $cell]/A]
        if {[llength $input]} { lappend pins $input }
    }
    set over 0
    set out [open $::env(OUT) w]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $::env(LIMIT_PS)} continue
        incr over
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver] && [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
            puts "Clock pin [get_full_name $pin] at [format %.1f $slew] ps is driven by a port"
            continue
        }
        if {[llength $driver] != 1} {
            stage_fail "clock pin [get_full_name $pin] has [llength $driver] drivers"
        }
        puts $out [list [get_full_name $pin] [format %.1f $slew] [get_full_name [get_cells -of_objects $driver]]]
    }
    close $out
    if {![llength $pins]} {
        stage_fail "no register clock pins found"
    }
    puts [format "Clock pins: %d register and SRAM pins, %d above %.1f ps at %s" [llength $pins] $over \
        $::env(LIMIT_PS) $::env(CORNERS)]
    exit 0
}

# ------------------------------------------------------------------------------
# Route step
# ------------------------------------------------------------------------------

# Routes the round's edited database. A pin without an access point
# (DRT-1231) is written to ACCESS_OUT for the access step, and the step
# leaves with status 3.
if {$step eq "route"} {
    source flow/fillers.tcl
    read_db $build_dir/${round_stage}_edit.odb
    set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
    utl::teeStringBegin
    set code [catch {detailed_route -output_drc $build_dir/${round_stage}_drc.rpt -verbose 1} result]
    set text [utl::teeStringEnd]
    if {$code} {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} "$text $result" -> pin]} {
            set stream [open $::env(ACCESS_OUT) w]
            puts $stream $pin
            close $stream
            puts "ECO: no access point at $pin"
            exit 3
        }
        stage_fail "detailed route of $round_stage: $result"
    }
    puts "Router violations: [drt::detailed_route_num_drvs]"
    filler_placement [filler_masters]
    global_connect
    check_placement -verbose
    write_db $build_dir/$round_stage.odb
    exit 0
}

# ------------------------------------------------------------------------------
# Access step
# ------------------------------------------------------------------------------

# The wires of every net at the named pin's cell and at its neighbours are
# taken off, so that the router draws them afresh with new access points.
# Their global-route guides stay. The cells of the round that were added or
# moved beside it are listed, to find why the pin lost its access.
if {$step eq "access"} {
    read_db $build_dir/${round_stage}_edit.odb
    set block [ord::get_db_block]
    # The router names the pin as the database does, brackets escaped.
    set pin $::env(PIN)
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        stage_fail "no cell $name for pin $pin"
    }
    set changed {}
    set stream [open $build_dir/${round_stage}_changed.txt]
    foreach line [split [string trim [read $stream]] \n] {
        dict set changed [lindex $line 0] [lrange $line 1 end]
    }
    close $stream

    set halo [expr {round($::env(HALO_UM) * [$block getDbUnitsPerMicron])}]
    set box [$inst getBBox]
    set nets {}
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $halo || [$near xMin] > [$box xMax] + $halo} continue
        if {[$near yMax] < [$box yMin] - $halo || [$near yMin] > [$box yMax] + $halo} continue
        if {[dict exists $changed [$other getName]]} {
            puts "ECO: beside $name: [$other getName] [dict get $changed [$other getName]]"
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    dict for {net_name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: wires of [dict size $nets] nets within $::env(HALO_UM) um of $name taken off"
    write_db $build_dir/${round_stage}_edit.odb
    exit 0
}

# ------------------------------------------------------------------------------
# Lane latency step
# ------------------------------------------------------------------------------

# The lane's routed netlist and extraction at SS, with the slew at core_clk
# swept: each line of OUT holds a slew and the earliest and latest CCLK
# arrival at the lane's registers, in ps. The timing view's latency is taken
# at an ideal edge, and flat, behind a slow tap net, run 23's lanes read up
# to 60 ps more than the view's 120 ps.
if {$step eq "lane_latency"} {
    read_physical_views
    read_verilog $build_dir/final.v
    link_design $level
    read_spef $build_dir/final_ss.spef
    set ::abstract_view 1
    read_sdc sdc/$level.sdc
    set pins [all_registers -clock CCLK -clock_pins]
    if {![llength $pins]} {
        stage_fail "no CCLK registers in $level"
    }
    set out [open $::env(OUT) w]
    foreach slew {5 20 40 80 120 160 240 320} {
        set_input_transition $slew [get_ports core_clk]
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        puts $out [format "%d %.1f %.1f" $slew [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    close $out
    exit 0
}

# ------------------------------------------------------------------------------
# Shared procedures
# ------------------------------------------------------------------------------

# Extraction runs in a session of its own, since it drops the router's
# patches from the database in memory. ASAP7 has one set of extraction
# rules, so every corner reads the same SPEF.
proc extract {name} {
    global build_dir
    set ::env(DB) $build_dir/$name.odb
    set ::env(SPEF) $build_dir/$name.spef
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl > $build_dir/${name}_extract.log 2>@1
}

proc read_extraction {name} {
    global build_dir corners
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$name.spef
    }
}

# One step in a session of its own, with its log. Returns the exit status.
proc run_step {step log args} {
    global build_dir
    set command [list env ECO_STEP=$step {*}$args openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco.tcl]
    set code [catch {exec {*}$command > $build_dir/$log 2>@1} result options]
    if {!$code} { return 0 }
    set status [lindex [dict get $options -errorcode] 2]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
        stage_fail "ECO step $step: $result"
    }
    return $status
}

# ------------------------------------------------------------------------------
# Drive: rounds of edit, route and extraction
# ------------------------------------------------------------------------------

# A round's rerouting moves the parasitics, so a further round follows where
# the last one left a real miss. The top's first round left one scan path at
# -6.7 ps of hold at FF after rerouting 2,380 nets, and a clock balance on
# the extraction takes a round for its edits and one to check them.
set eco_rounds 3
set access_attempts 3

if {$step eq "drive"} {
    source flow/report.tcl
    extract 8_2_fill
    set input 8_2_fill
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        set status_file $build_dir/9_eco_${round}.status
        file delete -force $status_file
        if {[run_step edit 9_eco_${round}_edit.log ROUND=$round INPUT=$input STATUS=$status_file]} {
            stage_fail "ECO edit of round $round failed; see 9_eco_${round}_edit.log"
        }
        set stream [open $status_file]
        set status [string trim [read $stream]]
        close $stream
        puts "ECO: round $round, $status"
        if {$status eq "clean"} break

        for {set attempt 0} {1} {incr attempt} {
            set access_file $build_dir/9_eco_${round}_access.txt
            set code [run_step route 9_eco_${round}_route_$attempt.log ROUND=$round ACCESS_OUT=$access_file]
            if {$code == 0} break
            if {$code != 3 || $attempt >= $access_attempts} {
                stage_fail "ECO route of round $round failed; see 9_eco_${round}_route_$attempt.log"
            }
            set stream [open $access_file]
            set pin [string trim [read $stream]]
            close $stream
            puts "ECO: no access point at $pin, attempt [expr {$attempt + 1}]"
            set halo [expr {2.0 * ($attempt + 1)}]
            if {[run_step access 9_eco_${round}_access_$attempt.log ROUND=$round PIN=$pin HALO_UM=$halo]} {
                stage_fail "ECO access step of round $round failed"
            }
            puts [exec grep {^ECO:} $build_dir/9_eco_${round}_access_$attempt.log]
        }
        puts [exec grep -h {^Router violations} $build_dir/9_eco_${round}_route_$attempt.log]
        extract 9_eco_$round
        set input 9_eco_$round
    }

    load_stage $input
    read_extraction $input
    file copy -force $build_dir/$input.spef $build_dir/9_eco.spef
    report_stage 9_eco
    save_stage 9_eco
    exit 0
}

if {$step ne "edit"} {
    stage_fail "unknown ECO step $step"
}

# ------------------------------------------------------------------------------
# Edit step
# ------------------------------------------------------------------------------

source flow/report.tcl
source flow/fillers.tcl
set round $::env(ROUND)
set input $::env(INPUT)
load_stage $input
read_extraction $input
set_dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
if {$round == 1} {
    report_stage 9_eco_before
}

proc finish_edit {status} {
    set stream [open $::env(STATUS) w]
    puts $stream $status
    close $stream
    exit 0
}

# The flow times the scan paths with the functional hold uncertainty of 8 ps,
# where shift mode has 10 ps, so hold counts as missed below 5 ps.
set hold_margin_ps 5
set hold_buffer    BUFx2_ASAP7_75t_L

# A pin within 10% of its slew or capacitance limit also calls for a round,
# since sign-off's extraction read up to 4% more slew than the flow's on the
# top's placement buffers (0.3318 ns against 0.32).
set electrical_margin 10

# Buffer sizes by drive strength. A buffer that is stepped up takes the first
# size with at least twice its drive, or the largest above it.
set buffer_sizes {2 BUFx2 3 BUFx3 4 BUFx4 4 BUFx4f 5 BUFx5 6 BUFx6f 8 BUFx8 10 BUFx10
                  12 BUFx12 12 BUFx12f 16 BUFx16f 24 BUFx24}
proc stronger_buffer {master} {
    global buffer_sizes
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} { return "" }
    set drive 0
    foreach {size name} $buffer_sizes {
        if {$name eq $base} { set drive $size }
    }
    set choice ""
    foreach {size name} $buffer_sizes {
        if {$size <= $drive} continue
        set choice $name
        if {$size >= 2 * $drive} break
    }
    return [expr {$drive && $choice ne "" ? "$choice$suffix" : ""}]
}

# Buffers whose output net reaches, at its driver or at any input, lane and
# SRAM pins included, the slew limit less the margin on the extracted
# parasitics. Once the incremental route has begun, repair_design sees
# global-route parasitics, on which run 20's place3700/Y (a BUFx2 driving
# two lane pins up to 184 um away) stood under its limit, while the
# extraction and sign-off read 327 ps against 320.
proc slow_buffers {margin_pct} {
    global slew_limit_ps
    set limit [expr {$slew_limit_ps * (1.0 - $margin_pct / 100.0)}]
    set found {}
    foreach inst [get_cells -filter "ref_name =~ BUF*"] {
        set out [get_pins -of_objects $inst -filter "direction == output"]
        set net [get_nets -quiet -of_objects $out]
        if {$net eq ""} continue
        set worst 0
        foreach pin [concat $out [get_pins -of_objects $net -filter "direction == input"]] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
        if {$worst > $limit} { dict set found [get_full_name $inst] $worst }
    }
    return $found
}

# Register and SRAM clock pins above the clock slew limit less the margin,
# at the typical corner, as {pin slew driver}.
proc clock_slew_pins {stage margin_pct} {
    global build_dir clock_slew_limit_ps
    set out $build_dir/${stage}_clock_slew.txt
    set limit [expr {$clock_slew_limit_ps * (1.0 - $margin_pct / 100.0)}]
    if {[run_step clock_slew ${stage}_clock_slew.log CORNERS=tt INPUT=$stage LIMIT_PS=$limit OUT=$out]} {
        stage_fail "clock slew session on $stage failed; see ${stage}_clock_slew.log"
    }
    set stream [open $out]
    set pins [split [string trim [read $stream]] \n]
    close $stream
    return $pins
}

# Clock drivers to step up: the driver of each pin over the limit, or, where
# that is already the largest buffer, the driver ahead of it.
# A lone pin whose driver is already the largest buffer, as an SRAM clock
# pin on its own BUFx24 at 85 ps in run 27, gets a repeater beside it
# instead (clock_repeats).
proc clock_upsizes {pins} {
    global clock_repeats
    set found {}
    foreach line $pins {
        lassign $line pin slew driver
        set inst [get_cells $driver]
        set master [get_property $inst ref_name]
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"]
        if {[stronger_buffer $master] eq "" && [llength $loads] == 1} {
            lappend clock_repeats $pin
            continue
        }
        if {[stronger_buffer $master] eq ""} {
            set in [get_pins -of_objects $inst -filter "direction == input"]
            set parent [get_pins -quiet -of_objects [get_nets -of_objects $in] -filter "direction == output"]
            if {![llength $parent]} {
                puts "ECO: no larger buffer for [get_full_name $inst] ($master) ahead of $pin, and a port ahead of it"
                continue
            }
            set inst [get_cells -of_objects $parent]
            set master [get_property $inst ref_name]
        }
        set bigger [stronger_buffer $master]
        if {$bigger eq ""} {
            puts "ECO: no larger buffer for [get_full_name $inst] ($master) ahead of $pin"
            continue
        }
        dict set found [get_full_name $inst] $bigger
    }
    return $found
}

# Output ports over the slew limit less the margin get repeaters on the line
# from their driver to the pin, one every 60 um. Chain 0 of run 27 ended
# 175 um from its scan_out pin, and its BUFx24 at the chain's end read
# 605 ps at the port once extracted, where repair_design, which sees no
# wires in this session, found nothing to do.
set port_repeater    BUFx12f_ASAP7_75t_L
set port_repeat_um   60.0
proc repeat_port_nets {margin_pct} {
    global slew_limit_ps changed_nets port_repeater port_repeat_um round
    set limit [expr {$slew_limit_ps * (1.0 - $margin_pct / 100.0)}]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $port_repeater]
    foreach port [all_outputs] {
        set slew [get_property $port slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found dx dy
        set box [$bterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
        set stages [expr {max(1, int(ceil($distance / $port_repeat_um)) - 1)}]
        set input $net
        set name [string map {[ _ ] _} [$bterm getName]]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set inst [odb::dbInst_create $block $master port_repeat_${round}_${name}_$stage]
            set output [odb::dbNet_create $block port_repeat_net_${round}_${name}_$stage]
            [$inst findITerm A] connect $input
            [$inst findITerm Y] connect $output
            set share [expr {double($stage) / ($stages + 1)}]
            $inst setLocation [expr {round($dx + ($px - $dx) * $share)}] [expr {round($dy + ($py - $dy) * $share)}]
            $inst setPlacementStatus PLACED
            set input $output
        }
        $bterm disconnect
        $bterm connect $input
        dict set changed_nets [$net getName] $net
        puts [format "ECO: %s at %.1f ps of slew, %d repeaters over %.1f um" [$bterm getName] $slew $stages $distance]
    }
}

# Misses with the margins above, or, with margins of 0, only what fails.
proc eco_misses {stage hold_ps electrical_pct} {
    global corners electrical upsizes
    set misses 0
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        puts [format "ECO: %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
        if {$hold < $hold_ps} { incr misses }
        if {$corner eq "ss" && $setup < 0} { incr misses }
    }
    set slew_room [sta::max_slew_check_slack_limit]
    set cap_room  [sta::max_capacitance_check_slack_limit]
    puts [format "ECO: worst slew room %.1f%%, capacitance room %.1f%% of the limit" [expr {100 * $slew_room}] [expr {100 * $cap_room}]]
    set electrical [expr {100 * min($slew_room, $cap_room) < $electrical_pct}]
    if {$electrical} { incr misses }

    set upsizes {}
    dict for {inst slew} [slow_buffers $electrical_pct] {
        set bigger [stronger_buffer [get_property [get_cells $inst] ref_name]]
        if {$bigger ne ""} { dict set upsizes $inst $bigger }
        puts [format "ECO: %s output net at %.1f ps of slew" $inst $slew]
        incr misses
    }
    set clock_pins [clock_slew_pins $stage $electrical_pct]
    foreach line $clock_pins {
        puts "ECO: clock pin [lindex $line 0] at [lindex $line 1] ps of slew at TT, from [lindex $line 2]"
    }
    set upsizes [dict merge $upsizes [clock_upsizes $clock_pins]]
    if {[llength $clock_pins]} { incr misses }
    return $misses
}

# ------------------------------------------------------------------------------
# CCLK balance on the extraction
# ------------------------------------------------------------------------------

# Balanced at placement, the trunk's columns came apart by up to 46 ps once
# routed (runs 23 and 27). On the extraction, each column is brought to the
# centre of the latest column's span by delay cells and its root's size, and
# each lane's clock buffer is moved to the tree node whose arrival, plus the
# lane's own latency, puts the lane's flops at that centre. A moved lane pin is judged
# on the node's arrival and a wire estimate, and the next round measures it.
set balance_tolerance_ps 8
set lane_tolerance_ps    10
set clock_root_sizes     {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set clock_delay_cell     BUFx2_ASAP7_75t_L

# Column of each CCLK register and SRAM clock pin, by its way up the tree
proc clock_columns {} {
    set block [ord::get_db_block]
    set columns {}
    set memo {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            set pin CLK
        } elseif {[string match fakeram* $master]} {
            set pin clk
        } else continue
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set seen {}
        set column ""
        while {$column eq ""} {
            if {[dict exists $memo [$net getName]]} {
                set column [dict get $memo [$net getName]]
                break
            }
            lappend seen [$net getName]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { set column none; break }
            set up [$driver getInst]
            if {[regexp {^cclk_tap_(\d+)$} [$up getName] -> found]} { set column $found; break }
            set input [$up findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} { set column none; break }
            set net [$input getNet]
        }
        foreach name $seen { dict set memo $name $column }
        if {$column ne "none"} {
            dict lappend columns $column [$inst getName]/$pin
        }
    }
    return $columns
}

proc span {pins} {
    set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc centre {pins} {
    lassign [span $pins] early late
    return [expr {($early + $late) / 2.0}]
}

# The lane's CCLK latency, earliest and latest, at the slew that its
# core_clk pin sees, from the lane latency step's sweep.
proc lane_latencies {master slew} {
    global build_dir lane_sweeps
    if {![info exists lane_sweeps] || ![dict exists $lane_sweeps $master]} {
        set out $build_dir/9_eco_${master}_latency.txt
        set lane_dir $::env(BLOCK_DIR)/$master
        if {[run_step lane_latency 9_eco_${master}_latency.log LEVEL=$master BUILD_DIR=$lane_dir CORNERS=ss OUT=$out]} {
            stage_fail "lane latency step for $master failed; see 9_eco_${master}_latency.log"
        }
        set stream [open $out]
        dict set lane_sweeps $master [split [string trim [read $stream]] \n]
        close $stream
        puts "ECO: $master CCLK latency by core_clk slew: [join [dict get $lane_sweeps $master] {; }]"
    }
    set rows [dict get $lane_sweeps $master]
    set previous [lindex $rows 0]
    foreach row $rows {
        if {[lindex $row 0] >= $slew} break
        set previous $row
    }
    lassign $previous s0 early0 late0
    lassign $row s1 early1 late1
    set share [expr {$s1 > $s0 ? min(max(($slew - $s0) / double($s1 - $s0), 0.0), 1.0) : 0.0}]
    return [list [expr {$early0 + $share * ($early1 - $early0)}] [expr {$late0 + $share * ($late1 - $late0)}]]
}

proc resize_to {inst master} {
    set lib_cell [lindex [get_lib_cells */$master] 0]
    if {[get_property [get_cells $inst] ref_name] ne $master} {
        replace_cell [get_cells $inst] $lib_cell
    }
}

# The first buffer of a column's tree, which the tap drives
proc column_root {column} {
    set block [ord::get_db_block]
    set root [$block findInst clkbuf_0_cclk_tap_${column}_out]
    if {$root eq "NULL"} {
        stage_fail "no tree root under cclk_tap_$column"
    }
    return $root
}

# Delay cells between the tap and the root, the root's own first
proc column_delays {column} {
    set delays {}
    set inst [column_root $column]
    while 1 {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match cclk_delay_* [$inst getName]]} break
        lappend delays $inst
    }
    return $delays
}

# The tap drives its root over a short net, so its size moves the column by
# 5 ps at most (run 27). Each column that is early on the latest one takes
# delay cells between tap and root, one at a time, and then the root's size
# that brings its centre nearest. A column that is late gives back the
# delay cells of earlier rounds. The nets that a delay cell changes are
# short, so their missing extraction costs little until the next round.
proc balance_columns {columns} {
    global clock_root_sizes clock_delay_cell balance_tolerance_ps changed_nets round
    set centres {}
    dict for {column pins} $columns {
        dict set centres $column [centre $pins]
    }
    set target [tcl::mathfunc::max {*}[dict values $centres]]
    puts [format "ECO: CCLK column centres %s ps, target %.1f ps" \
        [join [lmap {c v} $centres {format "%s %.1f" $c $v}] {, }] $target]

    dict for {column pins} $columns {
        set root [column_root $column]
        set root_name [$root getName]

        # Delay cells given back, the one next to the root first
        foreach delay [column_delays $column] {
            if {$target - [centre $pins] > -$balance_tolerance_ps} break
            set input [[$delay findITerm A] getNet]
            set output [[$delay findITerm Y] getNet]
            [$root findITerm A] disconnect
            [$root findITerm A] connect $input
            dict set changed_nets [$input getName] $input
            puts "ECO: [$delay getName] taken out of column $column"
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $output
        }

        # Delay cells added while a whole one brings the centre nearer
        lassign [$root getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        for {set count 0} {$count < 8} {incr count} {
            set before [centre $pins]
            if {$target - $before <= $balance_tolerance_ps} break
            set name cclk_delay_${column}_${round}_$count
            set net [get_full_name [get_nets -of_objects [get_pins $root_name/A]]]
            insert_buffer -buffer_cell $clock_delay_cell -net $net -load_pins [list [get_pins $root_name/A]] \
                -buffer_name $name -location $location
            set after [centre $pins]
            if {abs($target - $after) >= abs($target - $before)} {
                set added [[ord::get_db_block] findInst $name]
                set output [[$added findITerm Y] getNet]
                set source [[$added findITerm A] getNet]
                [$root findITerm A] disconnect
                [$root findITerm A] connect $source
                odb::dbInst_destroy $added
                odb::dbNet_destroy $output
                break
            }
        }

        # The root's size for the nearest centre
        set suffix [regsub {^BUFx[0-9]+f?} [get_property [get_cells $root_name] ref_name] {}]
        set best [get_property [get_cells $root_name] ref_name]
        set best_error [expr {abs([centre $pins] - $target)}]
        foreach size $clock_root_sizes {
            resize_to $root_name $size$suffix
            set error [expr {abs([centre $pins] - $target)}]
            if {$error < $best_error - 0.05} {
                set best $size$suffix
                set best_error $error
            }
        }
        resize_to $root_name $best
        puts [format "ECO: CCLK column %s centre %.1f ps, %d delay cells, root %s" $column [centre $pins] \
            [llength [column_delays $column]] $best]
    }
    return $target
}

# Moves each lane's clock buffer, and with it the lane, to the node that
# centres the lane on the target. The buffer's delay and wire are taken as
# measured, with 0.3 ps an um at SS for a longer or shorter wire.
proc place_lane_clocks {target} {
    global hard_blocks lane_tolerance_ps changed_nets moved_cells
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $hard_blocks [[$inst getMaster] getName]] < 0} continue
        set iterm [$inst findITerm core_clk]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set slew [get_property [get_pins [$inst getName]/core_clk] slew_max]
        lassign [lane_latencies [[$inst getMaster] getName] $slew] early late
        set offset [expr {($early + $late) / 2.0}]
        set now [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
        set want [expr {$target - $offset}]
        puts [format "ECO: %s core_clk at %.1f ps with %.1f ps of slew, lane from %.1f to %.1f ps, target centre %.1f ps" \
            [$inst getName] $now $slew [expr {$now + $early}] [expr {$now + $late}] $target]
        if {abs($now - $want) <= $lane_tolerance_ps} continue

        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match clkbuf_lane_* [$buffer getName]]} {
            puts "ECO: [$inst getName] core_clk has no lane clock buffer, left as it is"
            continue
        }
        set through [expr {$now - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
        lassign [$iterm getAvgXY] found x y
        lassign [$buffer getLocation] bx by
        set wire [ord::dbu_to_microns [expr {abs($bx - $x) + abs($by - $y)}]]
        set best ""
        set best_cost 1e30
        foreach node [$block getInsts] {
            set name [$node getName]
            if {!([string match clkbuf* $name] || [string match cclk_* $name])} continue
            if {[regexp {^clkbuf_(sram|stray|lane|repeat)_} $name]} continue
            set output [$node findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set clocks [get_property [get_pins $name/Y] clocks]
            if {[llength $clocks] != 1 || [get_name $clocks] ne "CCLK"} continue
            lassign [$node getLocation] nx ny
            set distance [ord::dbu_to_microns [expr {abs($nx - $x) + abs($ny - $y)}]]
            set arrival [expr {[get_property [get_pins $name/Y] arrival_max_rise] + $through + 0.3 * ($distance - $wire)}]
            set cost [expr {abs($arrival - $want) + 0.05 * $distance}]
            if {$cost < $best_cost} {
                set best $node
                set best_cost $cost
                set best_arrival $arrival
            }
        }
        set old [[$buffer findITerm A] getNet]
        set new [[$best findITerm Y] getNet]
        if {$old eq $new} continue
        foreach net [list $old $new [[$buffer findITerm Y] getNet]] {
            dict set changed_nets [$net getName] $net
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $new
        lassign [$best getLocation] nx ny
        $buffer setLocation $nx $ny
        $buffer setPlacementStatus PLACED
        lappend moved_cells [$buffer getName]
        puts [format "ECO: %s clock buffer moved to %s, lane pin expected at %.1f ps for %.1f ps" [$inst getName] \
            [$best getName] $best_arrival $want]
    }
}

# ------------------------------------------------------------------------------
# Decide
# ------------------------------------------------------------------------------

set clock_repeats {}
set clock_repeater BUFx12f_ASAP7_75t_L
if {$round == 1} {
    set misses [eco_misses $input $hold_margin_ps $electrical_margin]
} else {
    set misses [eco_misses $input 0 0]
}

set clock_edits 0
set columns {}
if {[$block findInst cclk_tap_0] ne "NULL"} {
    set columns [clock_columns]
    set centres [lmap {column pins} $columns {centre $pins}]
    set spread [expr {[tcl::mathfunc::max {*}$centres] - [tcl::mathfunc::min {*}$centres]}]
    puts [format "ECO: CCLK column centres spread over %.1f ps" $spread]
    if {$spread > $balance_tolerance_ps} { incr clock_edits }
}

if {!$misses && !$clock_edits && $round > 1} {
    puts "ECO: no miss left"
    finish_edit clean
}
if {!$misses && !$clock_edits} {
    puts "ECO: no setup, hold, electrical or clock miss, database unchanged"
    finish_edit clean
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Only new and resized cells move: the rest is locked around legalization.
# Wires of every net whose pins were added, resized or moved are destroyed,
# so that the router takes them afresh.
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

remove_fillers
set before [cell_state]
global_route -start_incremental
set changed_nets {}
set moved_cells {}

# Stronger drivers first, so that the balance sees the tree as it will be
dict for {inst bigger} $upsizes {
    puts "ECO: [get_property [get_cells $inst] ref_name] $inst stepped up to $bigger"
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$bigger] 0]
}
repeat_port_nets [expr {$round == 1 ? $electrical_margin : 0}]
set repeats 0
foreach pin $clock_repeats {
    set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $pin]]
    lassign [$iterm getAvgXY] found x y
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    insert_buffer -buffer_cell $clock_repeater -net $net -load_pins [list [get_pins $pin]] \
        -buffer_name clkbuf_repeat_${round}_[incr repeats] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "ECO: clock pin $pin given a repeater of its own"
}

if {[dict size $columns]} {
    set target [balance_columns $columns]
    set tops {}
    dict for {column pins} $columns { lappend tops {*}$pins }
    lassign [span $tops] early late
    set lane_target [expr {($early + $late) / 2.0}]
    puts [format "ECO: CCLK top flops and SRAMs from %.1f to %.1f ps after sizing" $early $late]
    place_lane_clocks $lane_target
}
if {$electrical} {
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_utilization 85
}
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 85
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0 -max_buffer_percent 10 -max_utilization 85

# repair_timing leaves a few endpoints short of the margin (RSZ-0064), so
# each of those gets a buffer of its own in front of the pin.
set short 0
set tag [expr {$round > 1 ? "${round}_" : ""}]
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $hold_margin_ps} continue
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    incr short
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
        -buffer_name eco_hold_$tag$short -net_name eco_hold_net_$tag$short
}
puts "ECO: $short endpoints short of the hold margin buffered one by one"

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
            || [lsearch -exact $moved_cells $name] >= 0} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Every cell that was added, resized or moved, for the access step
set stream [open $build_dir/9_eco_${round}_changed.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name]} {
        puts $stream [list $name added {*}$now]
    } elseif {[dict get $before $name] ne $now} {
        puts $stream [list $name from [dict get $before $name] to {*}$now]
    }
}
close $stream

# Neighbours of a new or resized cell lose pin access once their old wires
# are held (DRT-1231 on an untouched flop's SE pin), so their nets are taken
# afresh too.
set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set touched $changed
foreach inst $changed {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $halo || [$near xMin] > [$box xMax] + $halo} continue
        if {[$near yMax] < [$box yMin] - $halo || [$near yMin] > [$box yMax] + $halo} continue
        lappend touched $other
    }
}
set nets $changed_nets
foreach inst [lsort -unique $touched] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $changed] cells added or resized, [dict size $nets] nets rerouted with their neighbours"
global_route -end_incremental
check_placement -verbose
save_stage 9_eco_${round}_edit
finish_edit edited
