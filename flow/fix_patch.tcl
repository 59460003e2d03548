# ==============================================================================
# fix_patch.tcl   Functional ECO edits on a routed level
# ==============================================================================

set ::clock_tree_built 1
source flow/common.tcl
source flow/fillers.tcl
read_db $::env(START)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_flow_sdc
foreach corner $corners {
    read_spef -corner $corner $::env(START_SPEF)
}
set_dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc is_flop {inst} {
    return [string match {[SD][DF]F*} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Clock tree cells carry the tree builder's and the trunk's names.
proc is_clock_cell {inst} {
    set name [$inst getName]
    return [expr {[string match clkbuf* $name] || [string match cclk_* $name]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Clock port behind a pin, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Scan chains of the start
# ------------------------------------------------------------------------------

# Scan input or output pin of a chain element, or "" for another pin
proc scan_role {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        return [expr {$pin eq "SI" ? "in" : ($pin eq "QN" ? "out" : "")}]
    }
    if {[[$inst getMaster] isBlock]} {
        return [expr {$pin eq "core_scan_in" ? "in" : ($pin eq "core_scan_out" ? "out" : "")}]
    }
    return ""
}

# The next element's scan input behind a net, through buffers, as
# {element pin, first pin on the net that leads to it}, or the chain's
# output port as {bterm, bterm}.
proc next_element {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return [list $bterm $bterm] }
    }
    set found {}
    foreach iterm [loads_of $net] {
        if {[scan_role $iterm] eq "in"} {
            lappend found [list $iterm $iterm]
        } elseif {[is_buffer [$iterm getInst]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            set behind [next_element [$output getNet] $port]
            if {[llength $behind]} { lappend found [list [lindex $behind 0] $iterm] }
        }
    }
    if {[llength $found] > 1} {
        stage_fail "scan net [$net getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

# Chains as a dict from scan input port to its elements, in order
proc trace_chains {ports} {
    global block
    set chains {}
    foreach {scan_in scan_out} $ports {
        set net [[$block findBTerm $scan_in] getNet]
        set elements {}
        while 1 {
            set next [next_element $net $scan_out]
            if {![llength $next]} {
                stage_fail "chain from $scan_in breaks at net [$net getName]"
            }
            set pin [lindex $next 0]
            if {[string match *dbBTerm* $pin]} break
            set inst [$pin getInst]
            lappend elements $inst
            set out [expr {[[$inst getMaster] isBlock] ? "core_scan_out" : "QN"}]
            set net [[$inst findITerm $out] getNet]
            if {[llength $elements] > 20000} {
                stage_fail "chain from $scan_in does not end"
            }
        }
        dict set chains $scan_in $elements
    }
    return $chains
}

# The start's chain report gives each chain's clock and length.
set chain_rows {}
set stream [open $::env(START_CHAINS)]
foreach line [split [string trim [read $stream]] \n] {
    lappend chain_rows $line
}
close $stream
set chain_ports {}
foreach row $chain_rows {
    lappend chain_ports [lindex $row 1] [lindex $row 2]
}
set chains_before [trace_chains $chain_ports]
foreach row $chain_rows {
    lassign $row domain scan_in scan_out length
    if {[llength [dict get $chains_before $scan_in]] != $length} {
        stage_fail "chain $scan_in traces to [llength [dict get $chains_before $scan_in]] elements, the start reports $length"
    }
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

# The size of every net's wire, to find the nets that routing changes
set stream [open $build_dir/eco_start_wires.txt w]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { puts $stream "[$net getName] [$wire length] [$wire count]" }
}
close $stream

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Fill is taken out first, so it is not part of the state compared below.
remove_fillers
set before [cell_state]
set stream [open $build_dir/eco_start_cells.txt w]
dict for {name state} $before {
    puts $stream [list $name {*}$state]
}
close $stream
# Nets that the edit empties are destroyed at once, or, with
# DEFER_NET_REMOVAL=1, once the incremental global route has ended. The
# top's edit on release 1.3's database stopped with a segmentation fault in
# global_route -end_incremental (grt::GlobalRouter::updateDirtyRoutes)
# where its emptied nets had been destroyed inside the incremental session,
# and ran through with their removal deferred. The lane keeps the removal
# at once, with which its release 1.4 layout was built.
set defer_net_removal [expr {[info exists ::env(DEFER_NET_REMOVAL)] && $::env(DEFER_NET_REMOVAL) eq "1"}]
set deferred_nets {}
proc remove_net {net} {
    if {$::defer_net_removal} {
        lappend ::deferred_nets $net
    } else {
        odb::dbNet_destroy $net
    }
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Cone copy
# ------------------------------------------------------------------------------

set cells_file $build_dir/eco_database_cells.txt
set stream [open $cells_file w]
foreach inst [$block getInsts] {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream

set edit_file $build_dir/eco_edits.txt
set lefs [concat $cell_lefs $sram_lefs]
foreach name $hard_blocks {
    lappend lefs $::env(BLOCK_DIR)/$name/$name.lef
}
puts [exec python3 flow/fix_cones.py --patched $::env(PATCHED) --registers $::env(REGISTERS) \
    --database $cells_file --lef {*}$lefs --out $edit_file]

proc is_diode {inst} {
    return [string match -nocase *ANTENNA* [[$inst getMaster] getName]]
}
proc unloaded {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [loads_of $net] {
            if {![is_diode [$load getInst]]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}

# A database pin's net. At an input pin the net is followed back through
# buffers, so that a copied cone taps the logic ahead of hold and repair
# buffers.
proc anchor_net {name pin} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stage_fail "no cell $name in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stage_fail "no net at $name/$pin"
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
        while 1 {
            set driver [driver_of $net]
            if {$driver eq "" || ![is_buffer [$driver getInst]] || [is_clock_cell [$driver getInst]]} break
            set input [[$driver getInst] findITerm A]
            if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] eq "CLOCK"} break
            set net [$input getNet]
        }
    }
    return $net
}

# An input port's logic net lies behind its port buffer.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stage_fail "no net at port $name"
    }
    set net [$bterm getNet]
    set loads [loads_of $net]
    if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Cells without a load in the start, such as the tree builder's dummy
# loads (clkload*), are not the ECO's to sweep.
set idle {}
foreach inst [$block getInsts] {
    set output 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output 1 }
    }
    if {$output && [unloaded $inst]} { dict set idle [$inst getName] 1 }
}

set added {}
set added_names {}
set rewired {}
set new_flops {}
set dead {}
set removed {}
set new_nets {}
set touched {}
set stream [open $edit_file]
set edits [split [string trim [read $stream]] \n]
close $stream
# Anchor nets on paths within tap_slack_ps of a setup miss at the start.
# Their new loads are moved behind a buffer at the driver, so that the
# path sees one small load: tapped directly, the pattern tables' read data
# of the development copy lost 18 ps on the read-modify-write path.
set tap_slack_ps 60
set tap_buffer   BUFx2_ASAP7_75t_L
set critical {}
foreach edit $edits {
    if {[lindex $edit 0] ne "pin" || [lindex $edit 3] ne "iterm"} continue
    set net [anchor_net [lindex $edit 4] [lindex $edit 5]]
    if {[dict exists $critical [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack < $tap_slack_ps} { dict set critical [$net getName] $driver }
}

foreach edit $edits {
    switch [lindex $edit 0] {
        net {
            dict set new_nets [lindex $edit 1] [odb::dbNet_create $block [lindex $edit 1]]
        }
        cell - flop {
            lassign $edit kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                stage_fail "no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} {
                stage_fail "cell $name could not be created"
            }
            lappend added $inst
            dict set added_names $name 1
            if {$kind eq "flop"} { dict set new_flops $name [lrange $edit 3 4] }
        }
        pin {
            lassign $edit kind name pin source a b
            switch $source {
                net   { set net [dict get $new_nets $a] }
                iterm { set net [anchor_net $a $b] }
                port  { set net [port_net $a] }
                default { stage_fail "unknown source in $edit" }
            }
            set inst [$block findInst $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                stage_fail "no pin $name/$pin"
            }
            if {![dict exists $added_names $name]} { lappend rewired $name/$pin }
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched [$net getName] 1
        }
        dead {
            set inst [$block findInst [lindex $edit 1]]
            if {$inst eq "NULL" || ![is_flop $inst]} {
                stage_fail "dead register [lindex $edit 1] is not a flop of the database"
            }
            lappend dead $inst
        }
        default {
            stage_fail "unknown edit $edit"
        }
    }
}
puts "ECO: [llength $added] cells added, [dict size $new_flops] of them flops"

# ------------------------------------------------------------------------------
# Dead registers
# ------------------------------------------------------------------------------

# A register that the patched design no longer has must feed nothing but
# scan inputs, other dead registers and logic that loads nothing else, once
# the cones are in. Its chain is then closed over it, and the sweep below
# takes the logic that fed it.
set dead_names {}
foreach inst $dead {
    dict set dead_names [$inst getName] 1
}
proc live_loads {flop} {
    global dead_names chain_ports
    set found {}
    set seen {}
    set queue [list [[$flop findITerm QN] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[lsearch -exact $chain_ports [$bterm getName]] < 0} { lappend found [$bterm getName] }
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[scan_role $iterm] eq "in" || [dict exists $dead_names [$inst getName]]} continue
            if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
                lappend found [$inst getName]/[[$iterm getMTerm] getName]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
}
set chain_of_dead {}
dict for {scan_in elements} $chains_before {
    foreach inst $elements { dict set chain_of_dead [$inst getName] $scan_in }
}
set closed_hops {}
foreach inst $dead {
    set loads [live_loads $inst]
    if {[llength $loads]} {
        stage_fail "dead register [$inst getName] still feeds [lindex $loads 0]"
    }
    if {![dict exists $chain_of_dead [$inst getName]]} {
        stage_fail "dead register [$inst getName] is on no scan chain"
    }
    set scan_in [dict get $chain_of_dead [$inst getName]]
    set scan_out [lindex $chain_ports [expr {[lsearch -exact $chain_ports $scan_in] + 1}]]
    set si_net [[$inst findITerm SI] getNet]
    lassign [next_element [[$inst findITerm QN] getNet] $scan_out] element first
    $first disconnect
    $first connect $si_net
    dict set touched [$si_net getName] 1
    if {![string match *dbBTerm* $element]} {
        lappend closed_hops [[$element getInst] getName]/[[$element getMTerm] getName]
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
            lappend nets $net
        }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            dict unset touched [$net getName]
            remove_net $net
        }
    }
    puts "ECO: dead register [lindex $removed end 0] taken out of $scan_in"
}
# Dead registers next to each other on a chain (the top's push_take flops)
# each close a hop, and a hop whose flop a later removal took is no
# endpoint: it is dropped here, as the hop after the last of them stands.
set kept_hops {}
foreach hop $closed_hops {
    set name [string range $hop 0 [expr {[string last / $hop] - 1}]]
    if {$hop ne "" && [$block findInst $name] ne "NULL"} { lappend kept_hops $hop }
}
set closed_hops $kept_hops

# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------

# Cells left without a load go, and with them the cells that only they
# loaded. Flops, macros, clock tree cells, taps and fill stay. Antenna diodes
# count as no load and go with their net.
proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_flop $inst] || [is_clock_cell $inst] || [is_diode $inst] || [on_clock $inst]} { return 0 }
    return [expr {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]}]
}

while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        if {[dict exists $idle [$inst getName]] || [dict exists $added_names [$inst getName]]} continue
        if {[sweepable $inst] && [unloaded $inst]} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        set outputs {}
        set diodes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                lappend outputs $net
                foreach load [loads_of $net] { lappend diodes [$load getInst] }
            } else {
                dict set touched [$net getName] 1
            }
        }
        foreach cell [concat $diodes [list $inst]] {
            lappend removed [list [$cell getName] [[$cell getMaster] getName]]
            odb::dbInst_destroy $cell
        }
        foreach net $outputs {
            dict unset touched [$net getName]
            remove_net $net
        }
    }
}
puts "ECO: [llength $removed] cells swept or taken out"

# ------------------------------------------------------------------------------
# Taps on critical anchors
# ------------------------------------------------------------------------------

set taps {}
dict for {name driver} $critical {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [loads_of $net] {
        if {[dict exists $added_names [[$iterm getInst] getName]]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $loads]} continue
    lassign [pin_xy $driver] x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $tap_buffer -net [get_nets $name] -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name fix_patch_tap_[dict size $taps]_ -net_name fix_patch_tap_net_[dict size $taps]_]]
    dict set taps [$buffer getName] 1
    lappend added $buffer
    dict set added_names [$buffer getName] 1
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
}
puts "ECO: [dict size $critical] anchor nets within $tap_slack_ps ps of setup, [dict size $taps] tapped"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the centre of the pins that it connects to, placed
# cells first, then new cells already given a place. A net of more than
# spread_pins pins (a reset or an enable) is left out of the centre: in the
# lane's first edit it pulled the last gate of the word 8 counter 30 um from
# its flop, to the middle of the lane, and the copied carry chain read
# -646 ps of setup once routed.
set spread_pins 12
set core [$block getCoreArea]
set placed {}
dict for {name flag} $taps {
    dict set placed $name 1
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        if {[dict exists $taps [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $spread_pins} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $added_names [$cell getName]] && ![dict exists $placed [$cell getName]]} continue
                lassign [pin_xy $other] x y
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} {
        stage_fail "new cell [$inst getName] has no placed neighbour"
    }
}

# ------------------------------------------------------------------------------
# Scan and clock of the new flops
# ------------------------------------------------------------------------------

# Each new flop joins a chain of its clock beside the nearest flop of the
# hierarchy that its cone reads most, after that flop. It takes the nearest
# leaf of its clock and that flop's scan enable net.
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set chain_of {}
dict for {scan_in elements} $chains_before {
    foreach inst $elements { dict set chain_of [$inst getName] $scan_in }
}
set chain_domain {}
foreach row $chain_rows {
    dict set chain_domain [lindex $row 1] [lindex $row 0]
}

proc cone_prefix {flop} {
    global added_names
    set counts {}
    set seen {}
    set queue [list [[$flop findITerm D] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {![dict exists $added_names [$inst getName]]} {
            if {[regexp {^(u_\w+)\.} [$inst getName] -> prefix]} { dict incr counts $prefix }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
        }
    }
    set best ""
    set most 0
    dict for {prefix count} $counts {
        if {$count > $most} {
            set best $prefix
            set most $count
        }
    }
    return $best
}

# Endpoints of the new paths, for the timing of the rounds: the data pins
# of the changed registers, and the new flops' data and scan pins and the
# scan pins after them.
set endpoints [concat $rewired $closed_hops]

# Leaf nets of each clock port's tree that a buffer drives, each with its
# driver's position. Leaves behind a clock gate are left out: the tree
# builder buffers a gate's output too, and a first trial hung new flops on
# two such leaves.
proc gated {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}
set leaves {}
set gated_leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL" || [dict exists $gated_leaves [$leaf getName]]} continue
    set root [clock_root $clock_pin]
    if {[dict exists $leaves $root [$leaf getName]]} continue
    set driver [driver_of $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[gated $leaf]} {
        dict set gated_leaves [$leaf getName] 1
        continue
    }
    lassign [$driver getAvgXY] found x y
    dict set leaves $root [$leaf getName] [list $x $y]
}

set scan_edits {}
dict for {name register_clock} $new_flops {
    lassign $register_clock register clock
    if {![dict exists $leaves $clock]} {
        stage_fail "no clock leaf of $clock for $name"
    }
    set flop [$block findInst $name]
    set prefix [cone_prefix $flop]
    if {$prefix eq ""} {
        stage_fail "the cone of $name reads no named cell"
    }
    lassign [$flop getLocation] fx fy
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $added_names [$inst getName]]} continue
        if {![string match $prefix.* [$inst getName]] || ![dict exists $chain_of [$inst getName]]} continue
        if {[dict get $chain_domain [dict get $chain_of [$inst getName]]] ne $clock} continue

        # Only a flop whose output reaches the next scan input without a
        # buffer: the hold buffers on a scan hop can also feed functional
        # loads, which must stay on the neighbour's output.
        set chain_in [dict get $chain_of [$inst getName]]
        set chain_out [lindex $chain_ports [expr {[lsearch -exact $chain_ports $chain_in] + 1}]]
        lassign [next_element [[$inst findITerm QN] getNet] $chain_out] element first
        if {$element ne $first} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        stage_fail "no $clock chain flop of $prefix for $name"
    }

    # Clock leaf nearest the new flop, of its clock's leaves, so that its
    # clock wire stays as short as a leaf's own; scan enable of the
    # neighbour
    set clock_net ""
    set clock_distance 1e18
    dict for {leaf driver_xy} [dict get $leaves $clock] {
        lassign $driver_xy x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance < $clock_distance} {
            set clock_net [$block findNet $leaf]
            set clock_distance $distance
        }
    }
    if {$clock_net eq ""} {
        stage_fail "no $clock leaf for $name"
    }
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]

    # Stitched after the neighbour
    set scan_in [dict get $chain_of [$best getName]]
    set scan_out [lindex $chain_ports [expr {[lsearch -exact $chain_ports $scan_in] + 1}]]
    set qn [[$best findITerm QN] getNet]
    lassign [next_element $qn $scan_out] - first
    set flop_qn [[$flop findITerm QN] getNet]
    $first disconnect
    $first connect $flop_qn
    [$flop findITerm SI] connect $qn
    foreach net [list $qn $flop_qn $clock_net] { dict set touched [$net getName] 1 }
    lappend scan_edits [list $register $name [$best getName] [$clock_net getName] $scan_in]
    set successor [lindex [next_element $flop_qn $scan_out] 0]
    if {![string match *dbBTerm* $successor]} {
        lappend endpoints [[$successor getInst] getName]/[[$successor getMTerm] getName]
    }
    lappend endpoints $name/D $name/SI
    puts "ECO: $name after [$best getName] on $scan_in, clock leaf [$clock_net getName]"
}
set chains_after [trace_chains $chain_ports]

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Every start cell is locked, so only new cells move. The statuses are put
# back afterwards.
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $added_names [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

set moved {}
dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} { lappend moved $name }
}
if {[llength $moved]} {
    stage_fail "[llength $moved] start cells moved or changed, first [lindex $moved 0]"
}

# ------------------------------------------------------------------------------
# Setup of the new paths
# ------------------------------------------------------------------------------

# The copied cones keep the patched synthesis's cells, which the frozen flow
# would have sized and buffered after placement. The new cells are repaired
# here on placement parasitics, with every start cell untouched, so that the
# first route starts near timing; the rounds repair again on extraction.
estimate_parasitics -placement
set start_names {}
foreach inst [$block getInsts] {
    if {[dict exists $added_names [$inst getName]]} continue
    dict set start_names [$inst getName] 1
    set_dont_touch [get_cells [$inst getName]]
}
set worst_before [sta::worst_slack_cmd max]
repair_timing -setup -setup_margin 0 -max_utilization 85
set worst_after [sta::worst_slack_cmd max]
set repaired 0
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
        unset_dont_touch [get_cells [$inst getName]]
    } elseif {![dict exists $added_names [$inst getName]]} {
        lappend added $inst
        dict set added_names [$inst getName] 1
        incr repaired
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $added_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
check_placement -verbose
puts [format "ECO: setup on placement parasitics %.1f ps before repair, %.1f ps after, %d cells added" \
    [expr {$worst_before * 1e12}] [expr {$worst_after * 1e12}] $repaired]

# ------------------------------------------------------------------------------
# Hold of the new paths
# ------------------------------------------------------------------------------

# New endpoints short of hold on placement parasitics get delay buffers now,
# so that a round of routing is not spent on them. On the development copy
# of the top, three saturation flags read -17 ps of hold at FF once routed,
# from their own output through two gates. The margin is 20 ps, since the
# placement estimate read 13 ps more hold at FF than the extraction there
# (-4.0 against -17.1 ps at saturated[10]).
set hold_margin_ps  20
set hold_buffer     BUFx2_ASAP7_75t_L
estimate_parasitics -placement
set hold_buffers {}
foreach name [lsort -unique $endpoints] {
    if {![llength [get_pins -quiet $name]]} {
        stage_fail "endpoint $name of a new path is not in the netlist"
    }
    for {set count 0} {$count < 4} {incr count} {
        set slack [get_property [get_pins $name] slack_min]
        if {$slack eq "" || $slack >= $hold_margin_ps} break
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $name] \
            -buffer_name fix_patch_hold_1_[llength $hold_buffers]_ -net_name fix_patch_hold_net_1_[llength $hold_buffers]_]]
        lappend hold_buffers $buffer
        lappend added $buffer
        dict set added_names [$buffer getName] 1
        foreach iterm [$buffer getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
        }
        puts [format "ECO: %s at %.1f ps of hold on placement parasitics, buffer %s" $name $slack [$buffer getName]]
    }
}
if {[llength $hold_buffers]} {
    foreach inst [$block getInsts] {
        if {![dict exists $added_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus $status }
    }
    check_placement -verbose
}
puts "ECO: [llength $hold_buffers] hold buffers on placement parasitics"

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# Every net whose pins changed loses its wires, so that the router draws it
# afresh. So do the nets of the cells within 1 um of a new cell in its own
# row: on the development copy of the top, a flop beside two new gates kept
# its old wires, lost its scan enable's access point (DRT-1231) 27 minutes
# into the route, and the route had to start again. A halo of 2 um all
# round took the wires of 7,589 cells' nets, a third of the design.
set neighbour_halo [expr {round(1.0 * $dbu)}]
set bin [expr {10 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
}
set neighbours {}
foreach inst $added {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
    }
    set column [expr {[$box xMin] / $bin}]
    set row [expr {[$box yMin] / $bin}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {![dict exists $bins $key]} continue
            foreach other [dict get $bins $key] {
                set near [$other getBBox]
                if {[$near xMax] < [$box xMin] - $neighbour_halo || [$near xMin] > [$box xMax] + $neighbour_halo} continue
                if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} continue
                if {[dict exists $added_names [$other getName]]} continue
                dict set neighbours [$other getName] 1
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
                }
            }
        }
    }
}
puts "ECO: [dict size $neighbours] start cells within 1 um of a new cell in its row"
set rerouted {}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
global_route -end_incremental
if {$defer_net_removal} {
    foreach net $deferred_nets {
        if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
            stage_fail "emptied net [$net getName] has pins again"
        }
        odb::dbNet_destroy $net
    }
    puts "ECO: [llength $deferred_nets] emptied nets destroyed after the incremental global route"
}
global_connect

set stream [open $build_dir/9_eco_1_changed.txt w]
foreach inst $added {
    puts $stream [list [$inst getName] added [[$inst getMaster] getName] [$inst getLocation]]
}
close $stream
save_stage 9_eco_1_edit

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

set stream [open $build_dir/eco_endpoints.txt w]
puts $stream [join [lsort -unique $endpoints] \n]
close $stream

# Chain report in the frozen flow's format, at the new lengths
set stream [open $build_dir/scan_chains.rpt w]
foreach row $chain_rows {
    lassign $row domain scan_in scan_out length
    puts $stream [format "%-10s %-18s %-18s %5d" $domain $scan_in $scan_out [llength [dict get $chains_after $scan_in]]]
}
close $stream

set stream [open $build_dir/eco_patch_edits.rpt w]
puts $stream "Registers (flow/eco_registers.tcl)"
set registers [open $::env(REGISTERS)]
foreach line [split [string trim [read $registers]] \n] {
    puts $stream "  $line"
}
close $registers

set dead_names_list [dict keys $dead_names]
set masters {}
foreach inst $added {
    dict incr masters [[$inst getMaster] getName]
}
puts $stream "\nCells added: [llength $added]"
foreach master [lsort [dict keys $masters]] {
    puts $stream [format "  %-28s %5d" $master [dict get $masters $master]]
}
puts $stream "  of them read-tap buffers [dict size $taps], hold buffers [llength $hold_buffers]"
puts $stream "\nCells removed: [llength $removed]"
foreach entry [lsort -index 0 $removed] {
    puts $stream [format "  %-48s %s" {*}$entry]
}

puts $stream "\nDead registers taken out of their chains: [llength $dead_names_list]"
foreach name [lsort $dead_names_list] {
    puts $stream "  $name"
}

puts $stream "\nNew flops on the scan chains"
foreach entry $scan_edits {
    puts $stream [format "  %-16s after %-44s clock %-28s chain %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 3] [lindex $entry 4]]
}
puts $stream "\nScan chains, elements before and after"
foreach row $chain_rows {
    lassign $row domain scan_in scan_out length
    puts $stream [format "  %-10s %-12s %5d %5d" $domain $scan_in $length [llength [dict get $chains_after $scan_in]]]
}

puts $stream "\nNets whose wires were taken off: [llength $rerouted], with those of [dict size $neighbours] start cells beside new cells"
close $stream
puts "ECO: [llength $added] cells added, [llength $removed] removed, [llength $rerouted] nets to route"
exit 0
