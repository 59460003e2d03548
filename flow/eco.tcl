# ==============================================================================
# eco.tcl   Timing ECO on the routed database
# ==============================================================================

set ::clock_tree_built 1
source flow/common.tcl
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

# Misses with the margins above, or, with margins of 0, only what fails.
proc eco_misses {{hold_ps 5} {electrical_pct 10}} {
    global corners electrical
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
    return $misses
}
set misses [eco_misses $hold_margin_ps $electrical_margin]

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
        set misses [eco_misses 0 0]
    }
}
report_stage 9_eco
