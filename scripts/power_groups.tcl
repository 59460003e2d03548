# ==============================================================================
# power_groups.tcl   Cell list and power of a database at TT
# ==============================================================================

# MODE=cells writes name, master, area and clock-net flag of every cell.
# MODE=power adds internal, switching and leakage power at TT with the
# workload's activity (ACTIVITY, as sign-off's own run wrote it).
source flow/kit.tcl
source flow/$::env(LEVEL).tcl
suppress_message STA 1212
suppress_message STA 1111

set mode $::env(MODE)
if {$mode eq "power"} {
    define_corners tt
    foreach lib [corner_libs tt] {
        read_liberty -corner tt $lib
    }
    foreach block $hard_blocks {
        read_liberty -corner tt $::env(BLOCK_DIR)/$block/${block}_tt.lib
    }
}
read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

if {$mode eq "power"} {
    if {![file exists $::env(ACTIVITY)]} {
        puts "POWER GROUPS FAIL: no activity file $::env(ACTIVITY)"
        exit 1
    }
    read_sdc $::env(SDC)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
    read_spef $::env(SPEF)
    sta::set_path_divider /
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    namespace eval ::so {}
    source $::env(ACTIVITY)
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set out [open $::env(OUT) w]
puts $out "instance\tmaster\tarea_um2\tclock_net\tinternal_w\tswitching_w\tleakage_w"
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    set row [list [$inst getName] [$master getName] [format %.5f $area] $clock]
    if {$mode eq "power"} {
        set sta_inst [sta::find_instance [$inst getName]]
        if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
            lappend row 0 0 0
        } else {
            lappend row {*}[lrange [sta::instance_power $sta_inst [sta::cmd_scene]] 0 2]
        }
    }
    puts $out [join $row \t]
    incr count
}
close $out
puts "POWER GROUPS DONE: $count cells"
