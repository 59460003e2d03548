# ==============================================================================
# clock_eco.tcl   Repeaters on clock pins with slow edges, and the lanes' clock feeds
# ==============================================================================

# Run 28's top left u_bridge.push_set[5] at 106.6 ps of clock-pin slew at TT
# after three ECO rounds. Its leaf (clkbuf_leaf_124_ring_clk) and the node
# ahead of it were already BUFx24, with 18 ps at the leaf's output: the edge
# is lost on the wire, so no size helps. A pin that is still over the limit
# less a margin moves to a much nearer leaf of its tree where there is one,
# and otherwise gets a repeater at the middle of the slow pins of its net.
# The route, access and extraction steps are the ECO stage's own, run as its
# round "clock".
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

# Lane clocks. Run 31 read the lanes' CCLK flops up to 354.8 ps at SS
# against 350: lanes 1 and 2 hung one trunk stage below the root (62 ps),
# and lanes 0 and 3 drove 177 um of wire from the root to a repeater beside
# the pin, 88 ps from the lane buffer's output to the pin. The lane's own
# tree takes 134 to 170 ps at SS and the top's flops arrive at 277 to 316
# ps, so a lane pin at about 110 to 145 ps keeps the lane inside the top's
# span. On copies of run 31 (run 35), lane buffers on the root with a
# repeater only on the 177 um wires put lanes 1 and 2 at 108 ps and lanes 0
# and 3 at 155 to 158 ps (flat skew 88 ps); the lanes farther than
# lane_far_um from the root fed from the clock pin's net, ahead of the root,
# and every lane wire split by a repeater at its middle put all four at 120
# to 142 ps (flat 65 ps and 328 ps).
set lane_far_um 100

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

# Net that feeds a lane's clock buffer, by the length from the CCLK root to
# the lane's core_clk pin: port (the clock pin's net, ahead of the root) for
# a far lane, root (the root's output) for a near one.
proc lane_feed {length} {
    global lane_far_um
    return [expr {$length > $lane_far_um ? "port" : "root"}]
}

# Middle of the wire from a to b, along x at a's row, then along y, in dbu
proc wire_middle {ax ay bx by} {
    set dx [expr {$bx - $ax}]
    set dy [expr {$by - $ay}]
    set half [expr {(abs($dx) + abs($dy)) / 2}]
    if {abs($dx) >= $half} {
        return [list [expr {$ax + ($dx < 0 ? -$half : $half)}] $ay]
    }
    return [list $bx [expr {$ay + ($dy < 0 ? -1 : 1) * ($half - abs($dx))}]]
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
        if {$line eq ""} continue
        set pin [lindex $line 0]
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        dict lappend groups $net $pin
    }
    close $stream

    # Lane clocks. Each lane's clock buffer moves beside the root, fed as
    # lane_feed says, and its wire to the lane gets a repeater at its
    # middle. A lane pin behind 232 ps of slew at SS (u_lane0 in run 28) put
    # its CCLK flops 26 ps later, and unevenly enough that flat hold at FF
    # read -1.0 ps inside the lane; the split wires read 45 to 89 ps.
    set port_net [[$block findBTerm $clock_trunk_port] getNet]
    set root ""
    foreach iterm [$port_net getITerms] {
        if {[string match cclk_* [[$iterm getInst] getName]]} { set root [$iterm getInst] }
    }
    if {$root eq ""} {
        stage_fail "no CCLK root buffer on $clock_trunk_port"
    }
    set root_net [[$root findITerm Y] getNet]
    lassign [$root getLocation] rx ry
    set lane_edits {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $hard_blocks [[$inst getMaster] getName]] < 0} continue
        set iterm [$inst findITerm core_clk]
        set net [$iterm getNet]
        set buffer [[$net getFirstOutput] getInst]
        if {![string match clkbuf_lane_* [$buffer getName]]} {
            stage_fail "[$inst getName]/core_clk is driven by [$buffer getName], not a lane clock buffer"
        }
        lassign [$iterm getAvgXY] found px py
        set length [ord::dbu_to_microns [expr {abs($rx - $px) + abs($ry - $py)}]]
        set node [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
        puts [format "Clock ECO: %s/core_clk at %.1f ps with %.1f ps of slew, from %s, %.1f um from the root" \
            [$inst getName] [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise] \
            [get_property [get_pins [$inst getName]/core_clk] slew_max] [$node getName] $length]
        lappend lane_edits [list $inst $buffer [lane_feed $length]]
    }
    if {![dict size $groups] && ![llength $lane_edits]} {
        puts "Clock ECO: no slow clock pin"
        save_stage $edit
        exit 3
    }

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental

    # A register pin far from its leaf moves to the nearest leaf of the same
    # tree, where that leaf is less than half as far. push_set[5] lay 53 um
    # from its leaf, and a repeater beside it left the pin 383 ps late at SS,
    # the latest of RCLK by 45 ps (run 28).
    set nets {}
    set moved 0
    dict for {net pins} $groups {
        set left {}
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]]
            if {![regexp {^clkbuf_leaf_\d+_(.+)$} $driver -> tree]} {
                lappend left $pin
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set best ""
            set best_distance 1e12
            set own_distance 0
            foreach inst [$block getInsts] {
                set name [$inst getName]
                if {![string match clkbuf_leaf_*_$tree $name]} continue
                set output [$inst findITerm Y]
                lassign [$output getAvgXY] found bx by
                set distance [expr {abs($bx - $x) + abs($by - $y)}]
                if {$name eq $driver} {
                    set own_distance $distance
                } elseif {$distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
            if {$best eq "" || $best_distance >= 0.5 * $own_distance} {
                lappend left $pin
                continue
            }
            set target [[$best findITerm Y] getNet]
            dict set nets [[sta::sta_to_db_net [get_nets $net]] getName] 1
            dict set nets [$target getName] 1
            $iterm disconnect
            $iterm connect $target
            incr moved
            puts [format "Clock ECO: %s moved from %s (%.1f um) to %s (%.1f um)" $pin $driver \
                [ord::dbu_to_microns $own_distance] [$best getName] [ord::dbu_to_microns $best_distance]]
        }
        if {[llength $left]} {
            dict set groups $net $left
        } else {
            dict unset groups $net
        }
    }

    set count 0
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

    # Lane clock buffers beside the root on their feed, and a repeater at
    # the middle of each lane wire
    foreach lane_edit $lane_edits {
        lassign $lane_edit inst buffer feed
        set iterm [$inst findITerm core_clk]
        set old [[$buffer findITerm A] getNet]
        set source [expr {$feed eq "port" ? $port_net : $root_net}]
        foreach changed_net [list $old $source [$iterm getNet]] {
            dict set nets [$changed_net getName] 1
        }
        if {$source ne $old} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $source
        }
        $buffer setLocation $rx $ry
        $buffer setPlacementStatus PLACED
        puts [format "Clock ECO: %s fed from %s, beside %s" [$buffer getName] [$source getName] [$root getName]]
        lassign [$iterm getAvgXY] found px py
        lassign [wire_middle $rx $ry $px $py] mx my
        set name clkbuf_repeat_lane_[$inst getName]
        insert_buffer -buffer_cell $repeater -net [[$iterm getNet] getName] \
            -load_pins [get_pins [$inst getName]/core_clk] -buffer_name $name \
            -location [list [ord::dbu_to_microns $mx] [ord::dbu_to_microns $my]]
        dict set nets [[$iterm getNet] getName] 1
        puts [format "Clock ECO: %s on the clock of %s at (%.2f, %.2f)" $name [$inst getName] \
            [ord::dbu_to_microns $mx] [ord::dbu_to_microns $my]]
    }

    # Moved pins and lanes change their launch and capture times
    if {$moved || [llength $lane_edits]} {
        repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 10 -max_utilization 85
    }

    # Only the repeaters move in legalization
    proc unchanged {inst} {
        upvar before before
        set name [$inst getName]
        return [expr {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
    }
    foreach inst [$block getInsts] {
        if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    set changed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
        if {![unchanged $inst]} { lappend changed $inst }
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
    puts "Clock ECO: $moved pins moved, $count repeaters, [dict size $nets] nets rerouted"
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

set list $build_dir/${output}_pins.txt
set stream [open $list w]
puts $stream [join $pins \n]
close $stream
set command [list env CLOCK_STEP=edit PINS=$list openroad -no_init -no_splash -exit \
    -threads $::env(THREADS) flow/clock_eco.tcl]
set code [catch {exec {*}$command > $build_dir/${output}_edit.log 2>@1} result options]
if {$code && [lindex [dict get $options -errorcode] 2] != 3} {
    stage_fail "clock ECO edit failed; see ${output}_edit.log"
}
puts [exec grep {^Clock ECO:} $build_dir/${output}_edit.log]

if {$code} {
    set final $input
} else {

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
foreach master $hard_blocks {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] \
            -filter "lib_pin_name == core_clk"] {
        puts [format "Clock ECO: %s at %.1f ps with %.1f ps of slew at SS, on the extraction" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
}
save_stage $output
exit 0
