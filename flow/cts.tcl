# ==============================================================================
# cts.tcl   Clock trees and timing repair on them
# ==============================================================================

source flow/common.tcl
source flow/report.tcl
load_stage 6_place
set_dont_use_cells
set block [ord::get_db_block]
set elements_total 0
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Clock nets are routed on M5 and M6, and M5 has 19 ohm/um against the
# platform's 51 for an unknown layer.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well ahead of their engine's flops. They are hung on the register tree after.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks $inst [$pin getNet]
    $pin disconnect
}

# A lane's core clock pin leads to a tree of its own inside the lane, which
# the tree builder clocked about 170 ps ahead of the top's flops at FF. The
# pins are taken off and hung after the tree on the node whose arrival, plus
# the lane's own latency, meets the mean of the top's flops.
set lane_clocks {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $hard_blocks [[$inst getMaster] getName]] < 0} continue
    set pin [$inst findITerm core_clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict set lane_clocks $inst [$pin getNet]
    $pin disconnect
}

# ------------------------------------------------------------------------------
# Clock ports that feed a lane
# ------------------------------------------------------------------------------

# A top clock port that only meets a lane's clock pin keeps its net: the two
# pins overlap on the die edge, so a buffer between them would short them.
set direct_clocks {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pins [$net getITerms]
    if {![llength $pins]} continue
    set block_pins_only 1
    foreach iterm $pins {
        if {![[[$iterm getInst] getMaster] isBlock]} { set block_pins_only 0 }
    }
    if {$block_pins_only} {
        dict set direct_clocks [$bterm getName] $pins
    }
}

# ------------------------------------------------------------------------------
# Clock trunk
# ------------------------------------------------------------------------------

set tree_nets {}
if {[info exists clock_trunk_port]} {
    set dbu [$block getDbUnitsPerMicron]
    set lane_master [$block findInst [lindex $lane_instances 0]]
    set lane_width [ord::dbu_to_microns [[$lane_master getMaster] getWidth]]
    set columns [lsort -real [lmap name $lane_instances {
        expr {[ord::dbu_to_microns [lindex [[$block findInst $name] getLocation] 0]] + $lane_width / 2.0}
    }]]
    set trunk_y [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] - $clock_trunk_depth}]
    set port_net [[$block findBTerm $clock_trunk_port] getNet]

    # Sinks by nearest column
    set column_sinks [dict create]
    foreach iterm [$port_net getITerms] {
        set x [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 0]]
        set nearest 0
        for {set column 1} {$column < [llength $columns]} {incr column} {
            if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest])} {
                set nearest $column
            }
        }
        dict lappend column_sinks $nearest $iterm
    }

    proc trunk_buffer {name x y input} {
        global block dbu clock_trunk_buffer
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_buffer] $name]
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        return $output
    }

    # Columns first to last are split in halves down to one column a tap.
    proc trunk_branch {first last input} {
        global columns trunk_y clock_taps
        set x [expr {([lindex $columns $first] + [lindex $columns $last]) / 2.0}]
        if {$first == $last} {
            dict set clock_taps $first [trunk_buffer cclk_tap_$first $x $trunk_y $input]
            return
        }
        set output [trunk_buffer cclk_trunk_${first}_$last $x $trunk_y $input]
        set middle [expr {($first + $last) / 2}]
        trunk_branch $first $middle $output
        trunk_branch [expr {$middle + 1}] $last $output
    }

    set clock_taps [dict create]
    trunk_branch 0 [expr {[llength $columns] - 1}] $port_net
    dict for {column sinks} $column_sinks {
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect [dict get $clock_taps $column]
        }
    }
    dict for {column net} $clock_taps {
        lappend tree_nets [$net getName]
        puts [format "Clock tap %d at x %.1f um: %d sinks" $column [lindex $columns $column] [llength [dict get $column_sinks $column]]]
    }

    # Every other clock that reaches a cell of the top gets a tree of its own.
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getName] eq $clock_trunk_port} continue
            set net [$bterm getNet]
            foreach iterm [$net getITerms] {
                if {![[[$iterm getInst] getMaster] isBlock]} {
                    lappend tree_nets [$net getName]
                    break
                }
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

set tree_args {}
if {[info exists clock_tree_options]} {
    set tree_args $clock_tree_options
}
if {[llength $tree_nets]} {
    lappend tree_args -clk_nets [lsort -unique $tree_nets]
}
clock_tree_synthesis {*}$tree_args \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets

# Buffers that the tree builder put between such a port and its lane pin
# are taken out again.
dict for {port pins} $direct_clocks {
    set net [[$block findBTerm $port] getNet]
    foreach iterm $pins {
        if {[$iterm getNet] eq $net} continue
        $iterm disconnect
        $iterm connect $net
    }
}
proc unloaded_clock_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && ![llength [$out getBTerms]])} {
            lappend found $inst
        }
    }
    return $found
}
while {[llength [set unloaded [unloaded_clock_buffers]]]} {
    foreach inst $unloaded {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
    }
}

# ------------------------------------------------------------------------------
# SRAM clock pins on the leaves
# ------------------------------------------------------------------------------

# Each SRAM takes the nearest leaf buffer of its own clock that drives flops.
proc leaf_drivers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] && ![string match CKINV* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            set drives_flops 0
            foreach load [$out getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { set drives_flops 1 }
            }
            if {$drives_flops} { lappend found $inst }
            lappend pending $out
        }
    }
    return $found
}

# With sram_clock_level 1, the SRAM takes the buffer that drives the nearest
# leaves instead, one stage earlier.
proc leaf_parents {leaves} {
    set found {}
    foreach leaf $leaves {
        set driver [[[$leaf findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [lsearch -exact $found $inst] < 0} {
            lappend found $inst
        }
    }
    return $found
}

set leaves {}
dict for {inst net} $sram_clocks {
    set root [$net getName]
    if {![dict exists $leaves $root]} {
        set nodes [leaf_drivers $net]
        for {set step 0} {$step < $sram_clock_level} {incr step} {
            set nodes [leaf_parents $nodes]
        }
        dict set leaves $root $nodes
    }
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach buffer [dict get $leaves $root] {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        stage_fail "no leaf buffer of $root for [$inst getName]"
    }
    if {[info exists sram_clock_buffer]} {
        # A buffer of the SRAM's own beside the node drives the SRAM's wire.
        set name [string map {/ _ . _ [ _ ] _} [$inst getName]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$name]
        set net [odb::dbNet_create $block clknet_sram_$name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$best findITerm Y] getNet]
        [$buffer findITerm Y] connect $net
        [$inst findITerm clk] connect $net
        lassign [$best getLocation] bx by
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
    } else {
        [$inst findITerm clk] connect [[$best findITerm Y] getNet]
    }
}

# ------------------------------------------------------------------------------
# Registers on inner tree nets
# ------------------------------------------------------------------------------

# The tree builder hangs a few registers on a buffer that also drives clock
# buffers. Such a register is clocked a stage early and, far from that
# buffer, with a slow edge: at the top, u_engine2.u_pattern.ce read 100 ps
# of clock slew at TT, 44 um from its driver. Where a level names
# clock_stray_buffer, each such register gets a buffer of its own beside it.
if {[info exists clock_stray_buffer]} {
    set dbu [$block getDbUnitsPerMicron]
    set strays 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set clk [$inst findITerm CLK]
        if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
        if {[string match clkbuf* [$inst getName]] || [string match cclk_* [$inst getName]]} continue
        set net [$clk getNet]
        set inner 0
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isInputSignal] && ([string match clkbuf* $name] || [string match cclk_* $name])} {
                set inner 1
                break
            }
        }
        if {!$inner} continue
        incr strays
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_stray_buffer] clkbuf_stray_$strays]
        set leaf [odb::dbNet_create $block clknet_stray_$strays]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        $clk disconnect
        $clk connect $leaf
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts "Registers on inner tree nets given a buffer of their own: $strays"
}

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Trunk balance
# ------------------------------------------------------------------------------

# Mean clock arrival at each column's flops
proc column_means {} {
    global clock_taps
    set means {}
    dict for {column net} $clock_taps {
        set arrivals {}
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master]} {
                    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
                } elseif {[string match BUF* $master] || [string match CKINV* $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend pending $output }
                }
            }
        }
        dict set means $column [expr {[tcl::mathop::+ {*}$arrivals] / max([llength $arrivals], 1)}]
    }
    return $means
}

# The columns are left as built, with every tap at the trunk's size. Balanced
# here by delay cells and tap sizes, within 3.2 to 6.0 ps, they came apart
# by 41 to 46 ps once routed (runs 23 and 27): the delay cell that placement
# gave column 2 of run 27 took 64 ps with its wire, and that column came out
# the latest. The ECO stage balances the columns on the extraction instead.
if {[info exists clock_taps]} {
    set means [column_means]
    set values [dict values $means]
    puts [format "Trunk as built: %s ps, spread %.1f ps" [join [lmap {column mean} $means {format "%d %.1f" $column $mean}] {, }] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
report_stage 7_1_cts_tree

# ------------------------------------------------------------------------------
# Lane core clock pins on the tree
# ------------------------------------------------------------------------------

# The lane's own latency is the max_clock_tree_path of core_clk in its slow
# timing view.
proc lane_latency {master} {
    set stream [open $::env(BLOCK_DIR)/$master/${master}_ss.lib]
    set text [read $stream]
    close $stream
    if {![regexp {pin\("core_clk"\)(.*?)max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> - latency]} {
        stage_fail "no core_clk latency in the view of $master"
    }
    return $latency
}

# With a trunk, each lane's pin gets a trunk buffer of its own, which adds
# about 20 ps at SS that the node target allows for.
if {[info exists clock_trunk_buffer]} {
    set lane_clock_buffer $clock_trunk_buffer
}
set lane_buffer_delay 20.0
if {[dict size $lane_clocks]} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == CLK"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_name $clocks] eq "CCLK"} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict for {inst net} $lane_clocks {
        set target [expr {$mean - [lane_latency [[$inst getMaster] getName]]}]
        if {[info exists lane_clock_buffer]} {
            set target [expr {$target - $lane_buffer_delay}]
        }
        lassign [[$inst findITerm core_clk] getAvgXY] found x y
        set best ""
        set best_cost 1e30
        foreach buffer [$block getInsts] {
            if {!([string match clkbuf* [$buffer getName]] || [string match cclk_* [$buffer getName]])} continue
            if {[string match clkbuf_sram_* [$buffer getName]] || [string match clkbuf_lane_* [$buffer getName]]} continue
            if {[[$buffer findITerm Y] getNet] eq "NULL"} continue
            set output [get_pins [$buffer getName]/Y]
            set clocks [get_property $output clocks]
            if {[llength $clocks] != 1 || [get_name $clocks] ne "CCLK"} continue
            set arrival [get_property $output arrival_max_rise]
            lassign [$buffer getLocation] bx by
            set cost [expr {abs($arrival - $target) + 0.0002 * (abs($bx - $x) + abs($by - $y))}]
            if {$cost < $best_cost} {
                set best $buffer
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            stage_fail "no CCLK tree node for [$inst getName]"
        }
        if {[info exists lane_clock_buffer]} {
            # A buffer of the lane's own beside the node drives the wire to
            # the lane's pin, so that the node's other sinks do not wait on
            # it, and the ECO stage can move the lane to another node.
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $lane_clock_buffer] clkbuf_lane_[$inst getName]]
            set lane_net [odb::dbNet_create $block clknet_lane_[$inst getName]]
            $lane_net setSigType CLOCK
            [$buffer findITerm A] connect [[$best findITerm Y] getNet]
            [$buffer findITerm Y] connect $lane_net
            [$inst findITerm core_clk] connect $lane_net
            lassign [$best getLocation] bx by
            $buffer setLocation $bx $by
            $buffer setPlacementStatus PLACED
        } else {
            [$inst findITerm core_clk] connect [[$best findITerm Y] getNet]
        }
        puts [format "Lane clock: %s on %s, node at %.1f ps for a target of %.1f ps" [$inst getName] [$best getName] \
            [get_property [get_pins [$best getName]/Y] arrival_max_rise] $target]
    }
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Capture row
# ------------------------------------------------------------------------------

# Clock pins of the flops that the data pins drive, west to east.
proc capture_flops {} {
    global data_bus
    set block [ord::get_db_block]
    set flops {}
    foreach bterm [$block getBTerms] {
        if {![string match ${data_bus}* [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend flops [list [lindex [[$iterm getInst] getLocation] 0] [$iterm getInst] $bterm]
            }
        }
    }
    return [lsort -integer -index 0 $flops]
}

# Latest arrival at each capture clock pin, and the mean over the LCLK flops.
proc capture_insertion {label} {
    global capture_list
    set arrivals [lmap entry $capture_list {
        get_property [get_pins [[lindex $entry 1] getName]/CLK] arrival_max_rise
    }]
    set all {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == CLK"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_name $clocks] eq "LCLK"} {
            lappend all [get_property $pin arrival_max_rise]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts [format "%s: capture insertion %.1f to %.1f ps, LCLK flops %.1f to %.1f ps, mean %.1f ps" $label \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean]
}

if {[info exists data_bus]} {
    set capture_list [capture_flops]
    capture_insertion "Tree as built"

    # Two leaf buffers, one for each half of the row, are fed from the net
    # that feeds the leaf of the middle bit, so that they sit at the depth of
    # every other leaf.
    set flops $capture_list
    set middle [lindex $flops [expr {[llength $flops] / 2}] 1]
    set old_leaf [[[$middle findITerm CLK] getNet] getFirstOutput]
    set parent [[[$old_leaf getInst] findITerm A] getNet]
    set half [expr {[llength $flops] / 2}]
    set row_y [expr {[[$block getCoreArea] yMin] + 3 * round($row_height * [$block getDbUnitsPerMicron])}]
    foreach side {0 1} {
        set group [lrange $flops [expr {$side * $half}] [expr {$side * $half + $half - 1}]]
        set x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $capture_leaf_buffer] capture_leaf_$side]
        set net [odb::dbNet_create $block capture_clock_$side]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $row_y
        $buffer setPlacementStatus PLACED
        foreach entry $group {
            set pin [[lindex $entry 1] findITerm CLK]
            $pin disconnect
            $pin connect $net
        }
    }

    # Leaf buffers left without a load are removed.
    foreach inst [unloaded_clock_buffers] {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
    }

    estimate_parasitics -placement
    capture_insertion "Capture leaves"

    # Every data input gets the same chain of delay buffers, one element at a
    # time, until the worst capture flop has the hold margin at both corners.
    # A chain of equal cells keeps the spread of pin-to-D delay small, where
    # hold repair would give each bit its own delay.
    proc capture_hold_slack {} {
        global capture_list
        set worst 1e30
        foreach entry $capture_list {
            set pin [get_pins [[lindex $entry 1] getName]/D]
            set worst [expr {min($worst, [get_property $pin slack_min])}]
        }
        return $worst
    }
    set elements 0
    while {[capture_hold_slack] < $capture_hold_margin && $elements < 8} {
        foreach entry $capture_list {
            set flop [lindex $entry 1]
            set net [[$flop findITerm D] getNet]
            lassign [$flop getLocation] x y
            insert_buffer -buffer_cell $capture_delay_cell -net [$net getName] \
                -load_pins [list [get_pins [$flop getName]/D]] \
                -buffer_name capture_delay_[incr elements_total] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 4 * round($row_height * [$block getDbUnitsPerMicron])}]]]
        }
        incr elements
        estimate_parasitics -placement
    }
    puts [format "Capture delay chain: %d elements a bit, worst capture hold slack %.1f ps" $elements [capture_hold_slack]]
    foreach entry $capture_list {
        set_dont_touch [get_nets -of_objects [get_pins [[lindex $entry 1] getName]/D]]
    }
}

# ------------------------------------------------------------------------------
# Timing repair, both corners
# ------------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 40 -max_utilization 80
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 7_1_cts
save_stage 7_1_cts
