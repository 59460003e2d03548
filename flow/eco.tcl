# ==============================================================================
# eco.tcl   Timing ECO on the routed database
# ==============================================================================

set ::clock_tree_built 1
source flow/common.tcl

# ------------------------------------------------------------------------------
# Clock-pin slew at the typical corner, in a session of its own
# ------------------------------------------------------------------------------

# Sign-off judges clock-pin slew at the typical corner alone, so the stage
# runs this script once more with ECO_CLOCK_SLEW set and only that corner
# loaded, on a saved stage and its extraction (proc clock_slew_pins below).
# Each register clock pin above LIMIT_PS is written to OUT as: pin, slew in
# ps, driving instance.
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
    load_stage $::env(ECO_CLOCK_SLEW)
    read_spef $build_dir/$::env(ECO_CLOCK_SLEW).spef
    set count 0
    set over  0
    set out [open $::env(OUT) w]
    foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "CLK"} continue
        incr count
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $::env(LIMIT_PS)} continue
        incr over
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            stage_fail "clock pin [get_full_name $pin] has [llength $driver] drivers"
        }
        puts $out [list [get_full_name $pin] [format %.1f $slew] [get_full_name [get_cells -of_objects $driver]]]
    }
    close $out
    if {!$count} {
        stage_fail "no register clock pins found"
    }
    puts [format "Clock pins: %d registers, %d above %.1f ps at %s" $count $over $::env(LIMIT_PS) $::env(CORNERS)]
    exit 0
}

source flow/report.tcl
source flow/fillers.tcl
load_stage 8_2_fill
set_dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The database is extracted in a session of its own, since extraction drops
# the router's patches from the database that this stage writes. ASAP7 has
# one set of extraction rules, so every corner reads the same SPEF.
proc extract {name} {
    global build_dir corners
    set ::env(DB) $build_dir/$name.odb
    set ::env(SPEF) $build_dir/$name.spef
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl > $build_dir/${name}_extract.log 2>@1
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$name.spef
    }
}

extract 8_2_fill
report_stage 9_eco_before

# The flow times the scan paths with the functional hold uncertainty of 8 ps,
# where shift mode has 10 ps, so hold counts as missed below 5 ps.
set hold_margin_ps 5
set hold_buffer    BUFx2_ASAP7_75t_L

# A pin within 10% of its slew or capacitance limit also calls for a round,
# since sign-off's extraction read up to 4% more slew than the flow's on the
# top's placement buffers (0.3318 ns against 0.32).
set electrical_margin 10

# Sign-off's clock-pin slew limit at the typical corner on ASAP7, and the
# cell libraries' default_max_transition, which the SDC leaves as it is.
set clock_slew_limit_ps 60
set slew_limit_ps       320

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

# Buffers whose output net reaches, at its driver or at a cell's input, the
# slew limit less the margin on the extracted parasitics (a lane's pins carry
# no limit in its timing view). Once the incremental route has
# begun, repair_design sees global-route parasitics, on which run 20's
# place3700/Y (a BUFx2 driving two lane pins up to 184 um away) stood under
# its limit, while the extraction and sign-off read 327 ps against 320.
proc slow_buffers {margin_pct} {
    global slew_limit_ps hard_blocks
    set limit [expr {$slew_limit_ps * (1.0 - $margin_pct / 100.0)}]
    set found {}
    foreach inst [get_cells -filter "ref_name =~ BUF*"] {
        set out [get_pins -of_objects $inst -filter "direction == output"]
        set worst 0
        foreach pin [concat $out [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]] {
            if {[lsearch -exact $hard_blocks [get_property [get_cells -of_objects $pin] ref_name]] >= 0} continue
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
        if {$worst > $limit} { dict set found [get_full_name $inst] $worst }
    }
    return $found
}

# Register clock pins above sign-off's clock slew limit less the margin, at
# the typical corner, as {pin slew driver}, measured by this script in a
# session of its own on the saved stage and its extraction.
proc clock_slew_pins {stage margin_pct} {
    global build_dir clock_slew_limit_ps
    set saved $::env(CORNERS)
    set ::env(CORNERS)        tt
    set ::env(ECO_CLOCK_SLEW) $stage
    set ::env(LIMIT_PS)       [expr {$clock_slew_limit_ps * (1.0 - $margin_pct / 100.0)}]
    set ::env(OUT)            $build_dir/${stage}_clock_slew.txt
    set code [catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
        flow/eco.tcl > $build_dir/${stage}_clock_slew.log 2>@1} result]
    set ::env(CORNERS) $saved
    unset ::env(ECO_CLOCK_SLEW)
    if {$code} {
        stage_fail "clock slew session on $stage failed ($result); see ${stage}_clock_slew.log"
    }
    set stream [open $::env(OUT)]
    set pins [split [string trim [read $stream]] \n]
    close $stream
    return $pins
}

# Clock drivers to step up: the driver of each pin over the limit, or, where
# that is already the largest buffer, the driver ahead of it.
proc clock_upsizes {pins} {
    set found {}
    foreach line $pins {
        lassign $line pin slew driver
        set inst [get_cells $driver]
        set master [get_property $inst ref_name]
        if {[stronger_buffer $master] eq ""} {
            set in [get_pins -of_objects $inst -filter "direction == input"]
            set inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $in] -filter "direction == output"]]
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

# Misses with the margins above, or, with margins of 0, only what fails.
proc eco_misses {stage {hold_ps 5} {electrical_pct 10}} {
    global corners electrical upsizes
    set misses 0
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $hold_ps} { incr misses }
        if {$corner eq "ss" && [sta::worst_slack_scene $scene max] < 0} { incr misses }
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
        puts [format "ECO: %s output net at %.1f ps of slew at SS" $inst $slew]
    }
    set clock_pins [clock_slew_pins $stage $electrical_pct]
    foreach line $clock_pins {
        puts "ECO: clock pin [lindex $line 0] at [lindex $line 1] ps of slew at TT, from [lindex $line 2]"
    }
    set upsizes [dict merge $upsizes [clock_upsizes $clock_pins]]
    if {[llength $clock_pins]} { incr misses }
    return $misses
}
set misses [eco_misses 8_2_fill $hold_margin_ps $electrical_margin]

# A round's rerouting moves the parasitics, so a second round follows where
# the first left a real miss (slack below 0 or a pin over its limit). The
# top's first round left one scan path at -6.7 ps of hold at FF after
# rerouting 2,380 nets.
set eco_rounds 2

# ------------------------------------------------------------------------------
# Repair round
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

set round 0
if {!$misses} {
    puts "ECO: no setup or hold miss, database unchanged"
    save_stage 9_eco
}
while {$misses && $round < $eco_rounds} {
    incr round
    puts "ECO: round $round"
    remove_fillers
    set before [cell_state]
    global_route -start_incremental
    dict for {inst bigger} $upsizes {
        puts "ECO: [get_property [get_cells $inst] ref_name] $inst stepped up to $bigger"
        replace_cell [get_cells $inst] [lindex [get_lib_cells */$bigger] 0]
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
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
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
    # Neighbours of a new or resized cell lose pin access once their old
    # wires are held (DRT-1231 on an untouched flop's SE pin), so their nets
    # are taken afresh too.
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
    set nets {}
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

    detailed_route \
        -output_drc $build_dir/9_eco_drc.rpt \
        -verbose 1
    puts "Router violations: [drt::detailed_route_num_drvs]"
    filler_placement [filler_masters]
    global_connect
    check_placement -verbose
    save_stage 9_eco
    extract 9_eco
    if {$round < $eco_rounds} {
        set misses [eco_misses 9_eco 0 0]
    }
}
report_stage 9_eco
