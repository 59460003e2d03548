# ==============================================================================
# check_placed.tcl   Constraint, macro and supply checks for CI
# ==============================================================================

# Runs on a placed database in one mode (MODE), and exits non-zero on the first
# class of fault found. Every check prints its own line.
source flow/common.tcl
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
source $kit_dir/setRC.tcl
set block  [ord::get_db_block]
set faults 0

proc verdict {name count detail} {
    global faults
    if {$count} {
        puts "CHECK FAIL $name: $count $detail"
        incr faults
    } else {
        puts "CHECK PASS $name"
    }
}

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------

# Object queries are wrapped while the SDC is read, so that an empty match is
# counted instead of passing as a warning.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::checked_COMMAND {*}$args]
        if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}
set sdc sdc/$level.sdc
if {$::env(MODE) ne "func"} {
    set sdc sdc/${level}_$::env(MODE).sdc
}
if {[catch {source $sdc} message]} {
    puts "CHECK FAIL sdc: $sdc does not read: $message"
    exit 1
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::checked_$command $command
}
verdict unmatched [llength $unmatched] "queries match nothing: [join $unmatched {; }]"

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/check_setup_$::env(MODE).rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set stream [open $report]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set listed [llength [lsearch -all -inline -regexp $lines {^\s+\S}]]
set warned [llength [lsearch -all -inline $lines {Warning:*}]]
verdict unconstrained [expr {$listed + $warned}] "endpoints or registers unconstrained, see $report"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend illegal "[$inst getName] not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "[$inst getName] outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % 1 || $y % 1} {
        lappend illegal "[$inst getName] off the manufacturing grid"
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        if {[[$other getBBox] overlaps $box] && [[$other getBBox] xMin] != [$box xMax] && [[$other getBBox] xMax] != [$box xMin]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macros [llength $illegal] [join $illegal {; }]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
# Before legalization the cells stand off the rows, so a globally placed
# database has only its grid judged, and its cells by their supply nets above.
set grid_only [expr {[string match 5_* $stage] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_only} message]} {
        lappend open_pins "$net grid: $message"
    }
}
verdict supply [llength $open_pins] [join [lrange $open_pins 0 20] {; }]

puts "CHECKS DONE $level $::env(MODE): $faults failed"
exit [expr {$faults ? 1 : 0}]
