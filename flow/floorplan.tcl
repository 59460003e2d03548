# ==============================================================================
# floorplan.tcl   Outline, rows, macros, pins and taps
# ==============================================================================

source flow/common.tcl
read_physical_views
read_verilog $build_dir/1_synth.v
link_design $level
read_sdc sdc/$level.sdc
source $kit_dir/setRC.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Standard cell area with every DFFHQN counted as its SDFH twin.
proc scan_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set width [ord::dbu_to_microns [$master getWidth]]
        if {[regexp {^DFFHQNx(\d)_} [$master getName] -> drive]} {
            set twin [[ord::get_db] findMaster [string map [list DFFHQNx$drive SDFHx$drive] [$master getName]]]
            set width [ord::dbu_to_microns [$twin getWidth]]
        }
        set area [expr {$area + $width * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Pins one by one at fixed points of an edge, snapped to the layer's tracks.
proc place_edge_pin {name side offset layer} {
    set die [[ord::get_db_block] getDieArea]
    set width  [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    switch $side {
        south { set location [list [snap_track $offset $layer] 0] }
        north { set location [list [snap_track $offset $layer] $height] }
        west  { set location [list 0 [snap_track $offset $layer]] }
        east  { set location [list $width [snap_track $offset $layer]] }
    }
    if {$side in {south north}} {
        set size {0.024 0.240}
    } elseif {$layer eq "M6"} {
        set size {0.240 0.032}
    } else {
        set size {0.240 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
}

# Track offset and pitch of the pin layers, as the kit's track file sets them.
array set track_grid {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
proc snap_track {value layer} {
    global track_grid
    lassign $track_grid($layer) offset pitch
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Port names in ascending bit order.
proc ports_by_bit {pattern} {
    set ranked {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend ranked [list $bit $name]
    }
    return [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
}

# Pins of a list spread evenly at a pitch, centred on a point of an edge.
proc place_pin_row {names side centre pitch layer} {
    set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        place_edge_pin $name $side $start $layer
        set start [expr {$start + $pitch}]
    }
}

# ------------------------------------------------------------------------------
# Outline, macros and pins of the level
# ------------------------------------------------------------------------------

source flow/floorplan_$level.tcl

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# 25 um between taps keeps every cell within the kit's 30 um of a well tie.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $tap_halo -halo_width_y $tap_halo

report_design_area
save_stage 2_floorplan
