# ==============================================================================
# place.tcl   Electrical repair and detailed placement
# ==============================================================================

source flow/common.tcl
source flow/report.tcl
load_stage 5_gplace
set_dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port that switches meets a buffer first. Clock ports are left to the
# tree, and the lane's data pins to the capture chain of the tree stage. A
# top port that only meets a lane pin is left alone: the two pins overlap
# on the die edge and would short across a buffer, and the lane buffers the
# pin on its own side.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} continue
    if {[info exists data_bus] && [string match ${data_bus}* $name]} continue
    set block_pins_only 1
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} { set block_pins_only 0 }
    }
    if {$block_pins_only && [llength [$net getITerms]]} continue
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_[regsub -all {\W} $name _]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie_low/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie_high/H] 0]

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

# The capture row was fixed for global placement. It is freed here so that
# legalization can step a flop off a tap.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    }
}

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
if {$place_repair_timing} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0 -skip_last_gasp
    detailed_placement
}
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage 6_place
save_stage 6_place
