# ==============================================================================
# stitch.tcl   Scan chains by clock domain and location
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Clock port behind a pin, through clock gates and buffers.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# A pin without a net gets a new one, numbered in stitching order.
# A name of our own, since OpenROAD's scripts keep a global scan_nets list.
set ::stitch_net_count 0
proc net_of {block iterm_or_bterm} {
    set net [$iterm_or_bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_net_[incr ::stitch_net_count]]
        $iterm_or_bterm connect $net
    }
    return $net
}

# Port behind a net, through buffers, or "" if a logic cell drives it.
proc port_behind {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Scan elements by domain
# ------------------------------------------------------------------------------

# An element is {instance SI-pin SO-pin}. A scan flop shifts through QN, and a
# hardened lane brings its own CCLK chain as one element.
array unset elements
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        set domain [clock_root [$inst findITerm CLK]]
        lappend elements($domain) [list $inst SI QN]
    } elseif {[$master isBlock] && [$inst findITerm core_scan_in] ne "NULL"} {
        set domain [clock_root [$inst findITerm core_clk]]
        lappend elements($domain) [list $inst core_scan_in core_scan_out]
    }
}

# First synchronizer stages: flops whose D comes straight from a flop of
# another domain. No chain may end on one.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set own [clock_root [$inst findITerm CLK]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        set clock_pin [$source findITerm CLK]
        if {$clock_pin ne "NULL" && [clock_root $clock_pin] ne $own} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set enable_net [[$block findBTerm $scan_enable] getNet]
set report [open $build_dir/scan_chains.rpt w]
dict for {domain ports} $scan_chains {
    if {![info exists elements($domain)]} {
        stage_fail "no scan flops on $domain"
    }
    set count [llength $ports]
    set chains [expr {$count / 2}]
    set members $elements($domain)
    set total [llength $members]

    # A lane whose scan input the RTL ties to a chain's port heads that chain,
    # and keeps that connection. Timing-driven placement may have buffered
    # the port's net, so the port is traced back through buffers.
    array unset heads
    set free {}
    foreach member $members {
        lassign $member inst si so
        set head ""
        if {[[$inst getMaster] isBlock]} {
            set port [port_behind [[$inst findITerm $si] getNet]]
            if {$port ne "" && [lsearch -exact $ports $port] % 2 == 0} { set head $port }
        }
        if {$head ne ""} {
            set heads($head) $member
        } else {
            lappend free $member
        }
    }
    set members $free
    if {$total > $chains * $scan_max_length} {
        stage_fail "$total scan flops on $domain exceed $chains chains of $scan_max_length"
    }

    # Chains take vertical bands of the domain, ordered west to east, and run
    # up and down the band in rows of flops.
    set ordered [lsort -integer -index 0 [lmap member $members {
        concat [centre [lindex $member 0]] [list $member]
    }]]
    set size [expr {int(ceil(double([llength $members]) / $chains))}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $ordered [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set band [lsort -integer -index 1 $band]
        set rows {}
        set row {}
        set row_y ""
        foreach entry $band {
            if {$row_y ne "" && [lindex $entry 1] - $row_y > 2160} {
                lappend rows $row
                set row {}
            }
            if {![llength $row]} { set row_y [lindex $entry 1] }
            lappend row $entry
        }
        if {[llength $row]} { lappend rows $row }
        set sequence {}
        set index 0
        foreach row $rows {
            set row [lsort -integer -index 0 $row]
            if {$index % 2} { set row [lreverse $row] }
            foreach entry $row { lappend sequence [lindex $entry 2] }
            incr index
        }

        # Move a first synchronizer stage off the end of the chain.
        set last [lindex $sequence end]
        if {[string match SDFH* [[[lindex $last 0] getMaster] getName]] && [first_stage [lindex $last 0]]} {
            set sequence [linsert [lrange $sequence 0 end-1] 0 $last]
        }

        if {[info exists heads([lindex $ports [expr {2 * $chain}]])]} {
            set sequence [linsert $sequence 0 $heads([lindex $ports [expr {2 * $chain}]])]
        }

        set scan_in  [$block findBTerm [lindex $ports [expr {2 * $chain}]]]
        set scan_out [$block findBTerm [lindex $ports [expr {2 * $chain + 1}]]]
        set previous [net_of $block $scan_in]
        foreach member $sequence {
            lassign $member inst si so
            if {[info exists heads([$scan_in getName])] && $member eq $heads([$scan_in getName])} {
                set previous [net_of $block [$inst findITerm $so]]
                continue
            }
            set si_pin [$inst findITerm $si]
            if {[$si_pin getNet] ne "NULL"} { $si_pin disconnect }
            $si_pin connect $previous
            set previous [net_of $block [$inst findITerm $so]]
        }

        # The RTL ties the scan output low, so the port moves to the chain.
        $scan_out disconnect
        $scan_out connect $previous
        puts $report [format "%-10s %-18s %-18s %5d" $domain [$scan_in getName] [$scan_out getName] [llength $sequence]]
    }
}
close $report

# Tie cells left without a load are removed.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
    }
}
