# ==============================================================================
# floorplan_batting_epm.tcl   Top outline, lanes, SRAMs and pins
# ==============================================================================

set db [ord::get_db]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set lane_master [$db findMaster epm_lane]
set lane_width  [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set sram_height [ord::dbu_to_microns [[$db findMaster fakeram_256x64] getHeight]]

# Lane origins sit on a 0.432 um grid, common to the sites and the M5 tracks,
# so the top's pins land on the same tracks as the lane's.
set lane_pitch [expr {ceil(($lane_width + $channel_width) / 0.432 - 1e-6) * 0.432}]
set band_height [expr {$sram_height + $routing_strip}]

# The first row of the core, under the lanes, holds the buffers between the
# south ports and the lane pins (Port buffers below), and each port reaches
# its buffer by a routed stub. Pins that overlapped on the edge left those
# nets without a wire, and without parasitics. The lanes stand clear of
# that row by the tap halo, within which the tap stage removes rows (at two
# rows up, the buffers went into the channels, up to 45 um from their
# pins): six rows above the south edge.
set lane_y [expr {$row_height * ceil((2 * $row_height + $tap_halo) / $row_height - 1e-6)}]
if {[llength $die_size]} {
    lassign $die_size die_width die_height
} else {
    set needed [expr {3 * $lane_pitch + $lane_width}]
    set die_width  [expr {ceil($needed / $m7_period - 1e-6) * $m7_period}]
    set die_height [expr {ceil(($lane_y + $lane_height + $band_height) / $die_height_step - 1e-6) * $die_height_step}]
}
puts "Outline $die_width x $die_height um, lanes $lane_width x $lane_height um at a $lane_pitch um pitch"
# Rows start one row above the south edge and end one row below the north
# edge, because a rail on the die edge loses its vias (PDN-0195) and, cut
# back to the die, half its width (M2.W.1 at the north edge).
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# All four lanes are R0, because a mirrored lane would reverse its pin order.
set lane_origin {}
foreach name $lane_instances {
    regexp {(\d+)$} $name -> lane
    set x [expr {$lane * $lane_pitch}]
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($lane_y * [$block getDbUnitsPerMicron])}]
    $inst setPlacementStatus FIRM
    dict set lane_origin $lane $x
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# Each SRAM is found by its table's name and the first number in its path,
# which is its lane.
set sram_top [expr {$die_height - $sram_height}]
set placed_srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match fakeram* [$master getName]]} continue
    set name [$inst getName]
    if {![regexp {(\d+).*u_(pattern|burst|spacing)\.} $name -> lane table]} {
        stage_fail "SRAM $name has no lane and table in its name"
    }
    set offset [lindex [dict get $sram_column $table] 0]
    set orientation [lindex [dict get $sram_column $table] 1]
    set width [ord::dbu_to_microns [$master getWidth]]
    if {$offset < 0} {
        set offset [expr {$lane_width + $offset}]
    }
    set x [expr {[dict get $lane_origin $lane] + $offset}]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($sram_top * [$block getDbUnitsPerMicron])}]
    $inst setPlacementStatus FIRM
    incr placed_srams
}
if {$placed_srams != 12} {
    stage_fail "$placed_srams SRAMs placed, 12 expected"
}

# ------------------------------------------------------------------------------
# Placement blockages
# ------------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
proc blockage {x0 y0 x1 y1 soft} {
    global dbu block
    set box [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {$soft} { $box setSoft }
}

# The strip between the SRAMs and the lanes is too short for taps, so it is
# kept for routing. Its rows are removed as well, since rails there would
# reach no strap.
set lane_top [expr {$lane_y + $lane_height}]
set strip [expr {$sram_top - $lane_top}]
if {$strip < 14.0} {
    foreach row [$block getRows] {
        set y [ord::dbu_to_microns [[$row getBBox] yMin]]
        if {$y >= $lane_top - 1e-3 && $y < $sram_top - 1e-3} {
            odb::dbRow_destroy $row
        }
    }
    blockage 0 $lane_top $die_width $sram_top 0
}

# Channels between lanes keep to routing and buffers, and the pin channel of
# each column keeps room for the spacing SRAM's hold buffers.
dict for {lane x} $lane_origin {
    if {$lane < 3} {
        blockage [expr {$x + $lane_width}] 0 [expr {$x + $lane_pitch}] $lane_top 1
    }
    set channel_x [expr {$x + $lane_width - 8.36 - $pin_channel_width}]
    blockage $channel_x $sram_top [expr {$channel_x + $pin_channel_width}] $die_height 1
}

# ------------------------------------------------------------------------------
# Host bus reservation
# ------------------------------------------------------------------------------

# The middle 77 tracks of every 231-track M7 period stay free for the host bus.
set m7 [[ord::get_db_tech] findLayer M7]
set periods [expr {int(round($die_width / $m7_period))}]
for {set band 0} {$band < $periods} {incr band} {
    set x0 [expr {round(($band * $m7_period + 4.912) * $dbu)}]
    set x1 [expr {round(($band * $m7_period + 9.840) * $dbu)}]
    odb::dbObstruction_create $block $m7 $x0 0 $x1 [expr {round($die_height * $dbu)}]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# South: each top port takes the x of the lane pin that it feeds.
foreach name $lane_instances {
    set inst [$block findInst $name]
    set origin [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
        set box [[$iterm getMTerm] getBBox]
        if {[$box yMin] > 0} continue
        set x [expr {$origin + ([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
        foreach bterm [$net getBTerms] {
            place_edge_pin [$bterm getName] south $x $pin_layer_ns
        }
    }
}

# North: core pins over the middle channel, test pins over the engine gaps of
# lanes 1 and 2.
place_pin_row {core_rst_n core_clk snapshot alarm} north [expr {$die_width / 2.0}] $core_pin_pitch $pin_layer_ns
set gap_centre [expr {(16.72 + $lane_width - 21.72) / 2.0}]
place_pin_row [concat scan_en [ports_by_bit scan_in*]] north \
    [expr {[dict get $lane_origin 1] + $gap_centre}] $core_pin_pitch $pin_layer_ns
place_pin_row [ports_by_bit scan_out*] north \
    [expr {[dict get $lane_origin 2] + $gap_centre}] $core_pin_pitch $pin_layer_ns

# West and east: the ring within the band height, on M6 between the supply
# straps. The power grid lays an M6 pair (0.288 um wide, 0.096 apart) every
# 5.4 um at an offset of 0.513 um, counted from the core's south edge one row
# up, so a pin keeps 0.1 um clear of the band that the pair takes. Pins on
# the straps shorted three ring ports to VDD and VSS.
set m6_pair_low  [expr {0.513 - 0.1}]
set m6_pair_high [expr {$row_height + 0.513 + 2 * 0.288 + 0.096 + 0.1}]
proc clear_of_m6_straps {y} {
    global m6_pair_low m6_pair_high
    set phase [expr {fmod($y, 5.4)}]
    return [expr {$phase + 0.016 < $m6_pair_low || $phase - 0.016 > $m6_pair_high}]
}

# Pins at the pitch from the centre outwards in both directions, skipping
# track positions on a strap, in ascending order along the edge.
proc place_ring_pins {names side centre pitch layer} {
    set count [llength $names]
    set places {}
    set up   [snap_track $centre $layer]
    set down [expr {$up - $pitch}]
    while {[llength $places] < $count} {
        if {[clear_of_m6_straps $up]} { lappend places $up }
        set up [expr {$up + $pitch}]
        if {[llength $places] < $count} {
            if {[clear_of_m6_straps $down]} { lappend places $down }
            set down [expr {$down - $pitch}]
        }
    }
    foreach name $names y [lsort -real $places] {
        place_edge_pin $name $side $y $layer
    }
}
set band_centre [expr {($lane_y + $lane_height + $die_height) / 2.0}]
place_ring_pins [concat ring_clk ring_rst_n [ports_by_bit ring_in_data*] ring_in_frame] west \
    $band_centre $ring_pin_pitch $pin_layer_ew
place_ring_pins [concat [ports_by_bit ring_out_data*] ring_out_frame] east \
    $band_centre $ring_pin_pitch $pin_layer_ew

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# A top port that meets only lane pins gets a buffer of the top's own
# between them, because sign-off wants a buffer at each port that switches
# and reads a lane pin as logic (198 ports failed electrical). The lane's
# own ports are buffered inside it. Clock ports keep their net, since each
# lane's tree starts at its clock pin, and so does the scan enable, which
# the scan stage joins to every scan flop. The buffers are left to
# placement, which puts each south one in the row under its lane. Kept from
# repair (dont_touch), they stopped the placer's buffering of scan_en
# (RSZ-3006).
set port_input_buffer  BUFx2_ASAP7_75t_L
set port_output_buffer BUFx4_ASAP7_75t_L
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
    if {[$bterm getName] eq $scan_enable} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pins [$net getITerms]
    if {![llength $pins]} continue
    set blocks_only 1
    foreach iterm $pins {
        if {![[[$iterm getInst] getMaster] isBlock]} { set blocks_only 0 }
    }
    if {!$blocks_only} continue
    incr port_buffers
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set master [$db findMaster [expr {$output ? $port_output_buffer : $port_input_buffer}]]
    set inst  [odb::dbInst_create $block $master port_buffer_$port_buffers]
    set inner [odb::dbNet_create $block port_net_$port_buffers]
    # The port keeps its own net, which carries its name: moved to the new
    # net, an output port left the lane driving a net of the port's name,
    # and the written netlist joined the two (a loop through each lane
    # scan output, run 21).
    if {$output} {
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $inner
        }
        [$inst findITerm A] connect $inner
        [$inst findITerm Y] connect $net
    } else {
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $inner
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
    }
}
puts "Port buffers: $port_buffers"
