# ==============================================================================
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ==============================================================================

# Usage: LEVEL=epm_lane BUILD_DIR=build/epm_lane STAGE=6_place openroad -exit
# scripts/check_floorplan.tcl. An optional DAMAGE file is sourced after the
# database is read, to show that the checks catch a broken input.
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
read_db $build_dir/$::env(STAGE).odb
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    source $::env(DAMAGE)
}
set block  [ord::get_db_block]
set db     [ord::get_db]
set faults 0

proc um {value} { return [ord::dbu_to_microns $value] }

proc verdict {name problems} {
    global faults
    if {[llength $problems]} {
        puts "FLOORPLAN FAIL $name: [join [lrange $problems 0 9] {; }]"
        incr faults
    } else {
        puts "FLOORPLAN PASS $name"
    }
}

proc pin_centre {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
}

proc pin_side {bterm} {
    global block
    set die [$block getDieArea]
    lassign [pin_centre $bterm] x y
    if {$y <= 0.5} { return south }
    if {$y >= [um [$die yMax]] - 0.5} { return north }
    if {$x <= 0.5} { return west }
    if {$x >= [um [$die xMax]] - 0.5} { return east }
    return inside
}

proc ports_in_order {pattern} {
    global block
    set ranked {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set bit 0
        regexp {\[(\d+)\]$} [$bterm getName] -> bit
        lappend ranked [list $bit $bterm]
    }
    return [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Standard cells over the core less the macros. The limit leaves the clock
# tree and hold repair their usual 7 to 10 points below the 70% that routes.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% of %.0f um2 free core" [expr {100 * $utilization}] [expr {$core_area - $macro_area}]]
set problems {}
if {$utilization > 0.62} {
    lappend problems [format "%.1f%% is over 62%%" [expr {100 * $utilization}]]
}
if {$level eq "epm_lane" && $target_util != 0.58} {
    lappend problems "starting utilization $target_util is not the specification's 0.58"
}
if {$level eq "batting_epm" && $target_util != 0.52} {
    lappend problems "starting utilization $target_util is not the specification's 0.52"
}
verdict utilization $problems

# ------------------------------------------------------------------------------
# Pin sides and order
# ------------------------------------------------------------------------------

set problems {}
if {$level eq "epm_lane"} {
    set expected {
        south {lane_clk lane_rst_n lane_data* lane_scan_in* lane_scan_out*}
        north {core_clk core_rst_n scan_en evt_* cfg_* stat_* core_scan_in core_scan_out}
    }
    set data [ports_in_order lane_data*]
    set order_buses {lane_data}
} else {
    set expected {
        south {lane*_clk lane*_rst_n lane*_data* lane*_scan_in* lane*_scan_out*}
        north {core_clk core_rst_n snapshot alarm scan_en scan_in* scan_out*}
        west  {ring_clk ring_rst_n ring_in_data* ring_in_frame}
        east  {ring_out_data* ring_out_frame}
    }
    set order_buses {lane0_data lane1_data lane2_data lane3_data}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend problems "$name unplaced"
        continue
    }
    set side [pin_side $bterm]
    set wanted ""
    dict for {edge patterns} $expected {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $edge }
        }
    }
    if {$wanted eq ""} {
        lappend problems "$name has no side in the plan"
    } elseif {$side ne $wanted} {
        lappend problems "$name on the $side side, not $wanted"
    }
}

# Ascending bit order west to east, with the clock between bits 19 and 20.
foreach bus $order_buses {
    set previous -1
    set pins [ports_in_order ${bus}*]
    if {[llength $pins] != 40} {
        lappend problems "$bus has [llength $pins] pins, not 40"
        continue
    }
    foreach bterm $pins {
        set x [lindex [pin_centre $bterm] 0]
        if {$x <= $previous} {
            lappend problems "[$bterm getName] out of ascending order"
        }
        set previous $x
    }
    set clock_name [string map {_data _clk} $bus]
    set clock [$block findBTerm $clock_name]
    set x19 [lindex [pin_centre [lindex $pins 19]] 0]
    set x20 [lindex [pin_centre [lindex $pins 20]] 0]
    set xc  [lindex [pin_centre $clock] 0]
    if {!($x19 < $xc && $xc < $x20)} {
        lappend problems "$clock_name is not between bits 19 and 20"
    }
}
verdict pins $problems

# ------------------------------------------------------------------------------
# Macros and keep-outs
# ------------------------------------------------------------------------------

set problems {}
if {$level eq "batting_epm"} {
    set die [$block getDieArea]
    set lanes {}

    # The lane row stands clear of the port buffer row by the tap halo
    set lane_row_y [expr {$row_height * ceil((2 * $row_height + $tap_halo) / $row_height - 1e-6)}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set orient [$inst getOrient]
        set box [$inst getBBox]
        if {[$master getName] eq "epm_lane"} {
            if {$orient ne "R0"} { lappend problems "$name is $orient, not R0" }
            if {[um [$box yMin]] != $lane_row_y} {
                lappend problems [format "%s stands at y = %.3f um, not on the lane row at %.3f um" $name [um [$box yMin]] $lane_row_y]
            }
            lappend lanes [list [um [$box xMin]] [um [$box xMax]]]
        } else {
            if {$orient ni {R0 MY}} { lappend problems "$name is $orient" }
            if {[$box yMax] != [$die yMax]} { lappend problems "$name is not flush with the north edge" }
            set table ""
            regexp {u_(pattern|burst|spacing)\.} $name -> table
            set wanted [lindex [dict get $sram_column $table] 1]
            if {$orient ne $wanted} { lappend problems "$name is $orient, its pins must face the engine gap ($wanted)" }
        }
    }

    # Channels between lanes
    set lanes [lsort -real -index 0 $lanes]
    for {set index 1} {$index < [llength $lanes]} {incr index} {
        set gap [expr {[lindex $lanes $index 0] - [lindex $lanes [expr {$index - 1}] 1]}]
        if {$gap > 12.0} { lappend problems [format "channel %d is %.2f um" $index $gap] }
    }

    # No standard cell in a hard blockage or within an SRAM's halo
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
    }
    if {![llength $hard]} { lappend problems "no hard blockage under the SRAMs" }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach keep $hard {
            if {[$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin] && [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
                lappend problems "[$inst getName] in a hard blockage"
            }
        }
    }
}
verdict macros $problems

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain is walked from its scan input through SI and QN to its output.
set problems {}
set on_chain 0
dict for {domain ports} $scan_chains {
    foreach {input output} $ports {
        set net [[$block findBTerm $input] getNet]
        set length 0
        set clocks {}
        set last ""
        while {$net ne "NULL"} {
            if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $output] >= 0} break
            set next ""
            set repeater ""
            foreach iterm [$net getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin in {SI core_scan_in}} { set next $iterm }
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    set repeater [$iterm getInst]
                }
            }

            # Repair buffers on the chain are passed through.
            if {$next eq "" && $repeater ne ""} {
                set net [[$repeater findITerm Y] getNet]
                continue
            }
            if {$next eq ""} {
                lappend problems "$input breaks after $length elements"
                break
            }
            set inst [$next getInst]
            set out [expr {[$next getMTerm] ne "" && [[$next getMTerm] getName] eq "SI" ? "QN" : "core_scan_out"}]
            set net [[$inst findITerm $out] getNet]
            set last $inst
            incr length
            if {$length > 20000} { lappend problems "$input loops"; break }
        }
        if {$length > $scan_max_length} {
            lappend problems "$input holds $length flops, over $scan_max_length"
        }
        incr on_chain $length
        puts [format "chain %-16s %-18s %5d" $input $output $length]
    }
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} { incr scan_flops }
    if {[string match DFFHQN* $master_name]} { incr plain_flops }
}
if {$plain_flops} { lappend problems "$plain_flops DFFHQN flops not replaced" }
set lane_segments [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] epm_lane]]
if {$on_chain != $scan_flops + $lane_segments} {
    lappend problems "$on_chain elements on chains, $scan_flops scan flops and $lane_segments lane segments in the design"
}
verdict chains $problems

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set problems {}
set wanted_layer [expr {$level eq "epm_lane" ? "M6" : "M7"}]
if {$max_routing_layer ne $wanted_layer} {
    lappend problems "signals routed up to $max_routing_layer, not $wanted_layer"
}
set wanted_grid [expr {$level eq "epm_lane" ? "M6" : "M9"}]
if {$grid_top_layer ne $wanted_grid} {
    lappend problems "grid ends on $grid_top_layer, not $wanted_grid"
}
if {$level eq "batting_epm"} {
    set reserved 0.0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7"} {
            set reserved [expr {$reserved + [um [$box getDX]]}]
        }
    }
    set width [um [[$block getDieArea] dx]]
    if {$reserved < $width / 3.0 - 0.5} {
        lappend problems [format "M7 reserved over %.1f of %.1f um, under a third" $reserved $width]
    }
}
verdict layers $problems

puts "FLOORPLAN DONE $level: $faults failed"
exit [expr {$faults ? 1 : 0}]
