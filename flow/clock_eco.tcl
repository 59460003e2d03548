# ==============================================================================
# clock_eco.tcl   Repeaters on clock pins with slow edges
# ==============================================================================

# Run 28's top left u_bridge.push_set[5] at 106.6 ps of clock-pin slew at TT
# after three ECO rounds. Its leaf (clkbuf_leaf_124_ring_clk) and the node
# ahead of it were already BUFx24, with 18 ps at the leaf's output: the edge
# is lost on the wire, so no size helps. Each clock pin that is still over
# the limit less a margin gets a repeater at the middle of the slow pins of
# its net. The route, access and extraction steps are the ECO stage's own,
# run as its round "clock".
set ::clock_tree_built 1
source flow/common.tcl
set step [expr {[info exists ::env(CLOCK_STEP)] ? $::env(CLOCK_STEP) : "drive"}]
set input    9_eco
set round    clock
set edit     9_eco_${round}_edit
set output   9_1_clock
set repeater BUFx12f_ASAP7_75t_L

# 60 ps at TT less 5%: sign-off's extraction read up to 4% more slew than
# the flow's. A repeater delays its pins by about a buffer, so pins within
# that margin are left as they are.
set limit_ps 57

proc eco_step {step log args} {
    global build_dir
    set command [list env ECO_STEP=$step {*}$args openroad -no_init -no_splash -exit \
        -threads $::env(THREADS) flow/eco.tcl]
    set code [catch {exec {*}$command > $build_dir/$log 2>@1} result options]
    if {!$code} { return 0 }
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
        stage_fail "ECO step $step: $result"
    }
    return [lindex [dict get $options -errorcode] 2]
}

# Register and SRAM clock pins over the limit, as {pin slew driver}; the
# inputs of the tree's own buffers are left to the ECO stage.
proc slow_clock_pins {stage} {
    global build_dir limit_ps
    set out $build_dir/${stage}_clock_pins.txt
    if {[eco_step clock_slew ${stage}_clock_pins.log CORNERS=tt INPUT=$stage LIMIT_PS=$limit_ps OUT=$out]} {
        stage_fail "clock slew session on $stage failed"
    }
    set stream [open $out]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    set pins {}
    foreach line $lines {
        if {$line eq ""} continue
        if {[regexp {^(clkbuf_|cclk_)[^/]*/A$} [lindex $line 0]]} continue
        lappend pins $line
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

if {$step eq "edit"} {
    source flow/fillers.tcl
    load_stage $input
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$input.spef
    }
    set_dont_use_cells
    set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
    set block [ord::get_db_block]

    # Slow pins by net
    set groups {}
    set stream [open $::env(PINS)]
    foreach line [split [string trim [read $stream]] \n] {
        set pin [lindex $line 0]
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        dict lappend groups $net $pin
    }
    close $stream

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental

    set count 0
    set nets {}
    dict for {net pins} $groups {
        set xs {}
        set ys {}
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        incr count
        insert_buffer -buffer_cell $repeater -net $net -load_pins [get_pins $pins] \
            -buffer_name clkbuf_repeat_${round}_$count \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        dict set nets [[sta::sta_to_db_net [get_nets $net]] getName] 1
        puts [format "Clock ECO: repeater %d on %s for %d pins at (%.2f, %.2f)" $count $net [llength $pins] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }

    # Only the repeaters move in legalization
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        }
    }
    detailed_placement
    set changed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
        if {![dict exists $before [$inst getName]]} { lappend changed $inst }
    }

    # Added cells, for the access step
    set stream [open $build_dir/9_eco_${round}_changed.txt w]
    foreach inst $changed {
        puts $stream [list [$inst getName] added [[$inst getMaster] getName] [$inst getLocation]]
    }
    close $stream

    # Nets of the repeaters, their own included, and of their neighbours
    # within 2 um are routed afresh, as in the ECO stage.
    set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    foreach inst $changed {
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            if {[[$other getMaster] isBlock]} continue
            set near [$other getBBox]
            if {[$near xMax] < [$box xMin] - $halo || [$near xMin] > [$box xMax] + $halo} continue
            if {[$near yMax] < [$box yMin] - $halo || [$near yMin] > [$box yMax] + $halo} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
            }
        }
    }
    dict for {name flag} $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            stage_fail "no net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "Clock ECO: $count repeaters, [dict size $nets] nets rerouted"
    global_route -end_incremental
    check_placement -verbose
    save_stage $edit
    exit 0
}

# ------------------------------------------------------------------------------
# Drive
# ------------------------------------------------------------------------------

source flow/report.tcl
set pins [slow_clock_pins $input]
puts "Clock ECO: [llength $pins] register and SRAM clock pins over $limit_ps ps at TT on $input"
foreach line $pins { puts "Clock ECO: $line" }

if {![llength $pins]} {
    set final $input
} else {
    set list $build_dir/${output}_pins.txt
    set stream [open $list w]
    puts $stream [join $pins \n]
    close $stream
    set command [list env CLOCK_STEP=edit PINS=$list openroad -no_init -no_splash -exit \
        -threads $::env(THREADS) flow/clock_eco.tcl]
    if {[catch {exec {*}$command > $build_dir/${output}_edit.log 2>@1}]} {
        stage_fail "clock ECO edit failed; see ${output}_edit.log"
    }
    puts [exec grep {^Clock ECO:} $build_dir/${output}_edit.log]

    for {set attempt 0} {1} {incr attempt} {
        set access $build_dir/9_eco_${round}_access.txt
        set code [eco_step route ${output}_route_$attempt.log ROUND=$round ACCESS_OUT=$access]
        if {$code == 0} break
        if {$code != 3 || $attempt >= 3} {
            stage_fail "clock ECO route failed; see ${output}_route_$attempt.log"
        }
        set stream [open $access]
        set pin [string trim [read $stream]]
        close $stream
        puts "Clock ECO: no access point at $pin, attempt [expr {$attempt + 1}]"
        if {[eco_step access ${output}_access_$attempt.log ROUND=$round PIN=$pin HALO_UM=[expr {2.0 * ($attempt + 1)}]]} {
            stage_fail "clock ECO access step failed"
        }
    }
    puts [exec grep -h {^Router violations} $build_dir/${output}_route_$attempt.log]
    set ::env(DB) $build_dir/9_eco_$round.odb
    set ::env(SPEF) $build_dir/9_eco_$round.spef
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl \
        > $build_dir/9_eco_${round}_extract.log 2>@1
    set final 9_eco_$round

    set left [slow_clock_pins $final]
    puts "Clock ECO: [llength $left] register and SRAM clock pins over $limit_ps ps at TT after the repeaters"
    foreach line $left { puts "Clock ECO: $line" }
}

load_stage $final
foreach corner $corners {
    read_spef -corner $corner $build_dir/$final.spef
}
file copy -force $build_dir/$final.spef $build_dir/$output.spef
report_stage $output
save_stage $output
exit 0
