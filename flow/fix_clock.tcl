# ==============================================================================
# fix_clock.tcl   Clock-pin slew round of release 1.4's top
# ==============================================================================

# Release 1.4's top edit takes the five push_take flops off ring clock leaf
# clknet_leaf_123_ring_clk, and its route draws that leaf afresh. Its far
# load, u_ring.delivered[0] 23 um from the leaf buffer, then read 75.1 ps of
# clock slew at TT against sign-off's 60 ps (56.4 ps on release 1.3's
# route), while every other register clock pin read 47.4 ps or less.
#
# This stage moves each register clock pin above the margin to the nearest
# leaf of the same clock that no clock gate feeds, and routes the two leaves
# again. A leaf is balanced with the others by the tree builder, so the
# register keeps its clock's latency to within the tree's skew; no cell is
# added, moved or resized. Each step runs in a session of its own
# (FIX_CLOCK_STEP): the slew reading at TT (flow/eco.tcl, as the timing ECO
# stage reads it), the edit, the route and access steps of flow/eco.tcl,
# flow/extract.tcl, and the timing reading one corner a session.
set ::clock_tree_built 1
source flow/common.tcl
set step [expr {[info exists ::env(FIX_CLOCK_STEP)] ? $::env(FIX_CLOCK_STEP) : "drive"}]
set source 9_1_eco
set stage  9_1_clock
set round  c

# Pins are mended above 95% of sign-off's 60 ps limit at TT
set clock_slew_limit_ps 60
set margin_pct          5

# ------------------------------------------------------------------------------
# Edit: each listed pin to its nearest ungated leaf of the same clock
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock port that a net's tree starts from, and whether a clock gate
# lies on the way up; "" where a cell other than a buffer, inverter or
# clock gate is met.
proc tree_root {net} {
    set gated 0
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $gated] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set input [$inst findITerm CLK]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set input [$inst findITerm A]
        } else {
            return ""
        }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

if {$step eq "edit"} {
    source flow/fillers.tcl
    read_db $build_dir/$source.odb
    set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
    set block [ord::get_db_block]
    set stream [open $::env(PINS)]
    set rows [split [string trim [read $stream]] \n]
    close $stream

    # Leaf nets: driven by a tree buffer and loading registers
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set root [tree_root [$output getNet]]
        if {$root eq ""} continue
        lassign [$output getAvgXY] found x y
        lappend leaves [list [$output getNet] {*}$root $x $y]
    }

    remove_fillers
    global_route -start_incremental
    set nets {}
    set changed [open $build_dir/9_eco_${round}_changed.txt w]
    foreach row $rows {
        lassign $row name slew
        set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
        # The timer names the cell without the database's escapes
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            stage_fail "no cell $inst_name for clock pin $name"
        }
        set inst_name [$inst getName]
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} {
            stage_fail "clock pin $name is no register's CLK"
        }
        set old [$pin getNet]
        set root [tree_root $old]
        if {$root eq ""} {
            stage_fail "clock pin $name is on no tree of buffers from a port"
        }
        lassign [$inst getLocation] fx fy
        set best ""
        set best_distance 1e18
        foreach leaf $leaves {
            lassign $leaf net port gated x y
            if {$net eq $old || [list $port $gated] ne $root} continue
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            stage_fail "no other leaf of [lindex $root 0] for $name"
        }
        $pin disconnect
        $pin connect $best
        foreach net [list $old $best] {
            dict set nets [$net getName] $net
        }
        puts $changed [list $inst_name "clock from [$old getName] to [$best getName]"]
        puts [format "FIX CLOCK: %s at %.1f ps of slew, from %s to %s, %.1f um from its buffer" \
            $name $slew [$old getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    }
    close $changed
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    global_connect
    write_db $build_dir/9_eco_${round}_edit.odb
    exit 0
}

# ------------------------------------------------------------------------------
# Timing: worst setup and hold of one sign-off mode at one corner
# ------------------------------------------------------------------------------

# MODE_SDC is a mode's constraints as sign-off reads them. Paths from input
# ports are left out: sign-off times them against its own port budgets, and
# with the SDC's input delays the start itself reads a scan input port 0.7
# ps short of hold at SS (release 1.3's top, scan_in[4] to a SI pin).
proc worst_internal {delay} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path startpoint]
        if {[llength [get_ports -quiet [get_full_name $start]]]} continue
        return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    return [list 1e9 none]
}

if {$step eq "timing"} {
    read_db $build_dir/$::env(INPUT).odb
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    read_sdc $::env(MODE_SDC)
    read_spef $build_dir/$::env(INPUT).spef
    lassign [worst_internal max] setup setup_end
    lassign [worst_internal min] hold hold_end
    puts [format "FIX CLOCK timing of %s at %s: setup %.1f ps (%s), hold %.1f ps (%s)" [file tail $::env(MODE_SDC)] \
        $::env(CORNERS) $setup $setup_end $hold $hold_end]
    exit 0
}

if {$step ne "drive"} {
    stage_fail "unknown clock round step $step"
}

# ==============================================================================
# Drive
# ==============================================================================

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

# Register clock pins at TT above the line, from flow/eco.tcl's reading;
# SRAM pins and the tree's own inputs are listed there too and are left to
# the line of the timing ECO stage.
proc slow_pins {input out} {
    global build_dir clock_slew_limit_ps margin_pct
    set line [expr {$clock_slew_limit_ps * (1.0 - $margin_pct / 100.0)}]
    if {[run_script flow/eco.tcl ${input}_clock_slew.log ECO_STEP=clock_slew CORNERS=tt INPUT=$input \
            LIMIT_PS=$line OUT=$out]} {
        stage_fail "clock slew reading of $input failed; see ${input}_clock_slew.log"
    }
    if {![llength [log_lines $build_dir/${input}_clock_slew.log {Clock pins:*}]]} {
        stage_fail "clock slew reading of $input wrote no count"
    }
    set stream [open $out]
    set rows [split [string trim [read $stream]] \n]
    close $stream
    set pins {}
    foreach row $rows {
        if {$row eq ""} continue
        lassign $row name slew
        if {[regexp {^(clkbuf|cclk_)} $name] || [string match */clk $name]} continue
        lappend pins [list $name $slew]
    }
    return [list $line $pins]
}

set record {}
lassign [slow_pins $source $build_dir/${source}_clock_slew.txt] line pins
lappend record [format "FIX CLOCK: %d register clock pins of %s above %.1f ps at TT" [llength $pins] $source $line]
set input $source
if {[llength $pins]} {
    set stream [open $build_dir/${stage}_pins.txt w]
    puts $stream [join $pins \n]
    close $stream
    if {[run_script flow/fix_clock.tcl ${stage}_edit.log FIX_CLOCK_STEP=edit PINS=$build_dir/${stage}_pins.txt]} {
        stage_fail "edit failed; see ${stage}_edit.log"
    }
    lappend record {*}[log_lines $build_dir/${stage}_edit.log {FIX CLOCK:*}]

    # Route; a pin without an access point has the wires around it taken
    # off, as in the rounds
    for {set attempt 0} {1} {incr attempt} {
        set log 9_eco_${round}_route_$attempt.log
        set code [run_script flow/eco.tcl $log ECO_STEP=route ROUND=$round ACCESS_OUT=$build_dir/9_eco_${round}_access.txt]
        if {$code == 0} break
        if {$code != 3 || $attempt >= 3} {
            stage_fail "route failed; see $log"
        }
        set stream [open $build_dir/9_eco_${round}_access.txt]
        set pin [string trim [read $stream]]
        close $stream
        lappend record "FIX CLOCK: no access point at $pin, attempt [expr {$attempt + 1}]"
        if {[run_script flow/eco.tcl 9_eco_${round}_access_$attempt.log ECO_STEP=access ROUND=$round PIN=$pin \
                HALO_UM=[expr {2.0 * ($attempt + 1)}]]} {
            stage_fail "access step failed"
        }
    }
    set violations ""
    foreach text [log_lines $build_dir/9_eco_${round}_route_$attempt.log {Router violations:*}] {
        regexp {^Router violations: (\d+)} $text -> violations
    }
    if {$violations eq ""} {
        stage_fail "route reports no violation count"
    }
    lappend record "FIX CLOCK: $violations router violations"
    if {$violations != 0} {
        stage_fail "route left $violations violations; see 9_eco_${round}_drc.rpt"
    }
    set ::env(DB) $build_dir/9_eco_$round.odb
    set ::env(SPEF) $build_dir/9_eco_$round.spef
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl > $build_dir/9_eco_${round}_extract.log 2>@1
    set input 9_eco_$round

    lassign [slow_pins $input $build_dir/${input}_clock_slew.txt] line left
    lappend record [format "FIX CLOCK: %d register clock pins of %s above %.1f ps at TT" [llength $left] $input $line]
    if {[llength $left]} {
        stage_fail "[llength $left] register clock pins still above $line ps at TT; see ${input}_clock_slew.txt"
    }
}

# Whole design, one mode and corner a session, as sign-off times it
foreach mode_sdc [list sdc/$level.sdc sdc/${level}_shift.sdc] {
    foreach corner $corners {
        set log ${stage}_timing_[file rootname [file tail $mode_sdc]]_$corner.log
        if {[run_script flow/fix_clock.tcl $log FIX_CLOCK_STEP=timing INPUT=$input CORNERS=$corner MODE_SDC=$mode_sdc]} {
            stage_fail "timing at $corner failed; see $log"
        }
        set text [log_lines $build_dir/$log {FIX CLOCK timing*}]
        if {![llength $text] || ![regexp {setup ([-0-9.e+]+) ps .*hold ([-0-9.e+]+) ps} [lindex $text 0] -> setup hold]} {
            stage_fail "no timing read at $corner; see $log"
        }
        lappend record [lindex $text 0]
        if {$hold < 0 || ($corner eq "ss" && $setup < 0)} {
            stage_fail "[lindex $text 0]"
        }
    }
}

load_stage $input
foreach corner $corners {
    read_spef -corner $corner $build_dir/$input.spef
}
file copy -force $build_dir/$input.spef $build_dir/$stage.spef
source flow/report.tcl
report_stage $stage
save_stage $stage
set stream [open $build_dir/${stage}_round.rpt w]
puts $stream [join $record \n]
close $stream
puts [join $record \n]
exit 0
