# ==============================================================================
# floorplan_epm_lane.tcl   Lane outline and pin order
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

if {[llength $die_size]} {
    lassign $die_size die_width die_height
} else {
    set core_area   [expr {[scan_cell_area] / $target_util}]
    set core_width  [expr {sqrt($core_area / $aspect_ratio)}]
    set core_height [expr {$core_width * $aspect_ratio}]
    set die_width   [snap [expr {$core_width + 2 * $core_margin}] 0.216]
    set die_height  [snap [expr {$core_height + 2 * $core_margin}] $row_height]
}
puts "Outline $die_width x $die_height um"
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# South pins
# ------------------------------------------------------------------------------

# The 40 data pins run west to east in ascending bit order, with lane_clk in
# the middle so that its tree starts at the centre of the capture row.
set data_pins [ports_by_bit ${data_bus}*]
set half [expr {[llength $data_pins] / 2}]
set south_row [concat lane_rst_n [ports_by_bit lane_scan_in*] [lrange $data_pins 0 [expr {$half - 1}]] \
    $data_clock [lrange $data_pins $half end] [ports_by_bit lane_scan_out*]]
place_pin_row $south_row south [expr {$die_width / 2.0 - $data_pin_pitch / 2.0}] $data_pin_pitch $pin_layer_ns

# ------------------------------------------------------------------------------
# North pins
# ------------------------------------------------------------------------------

# Event records lead on the west, configuration and status follow on the east,
# with core_clk between them.
set west_group [concat core_scan_in core_rst_n scan_en evt_valid [ports_by_bit evt_data*] evt_credit]
set east_group [concat cfg_valid [ports_by_bit cfg_addr*] [ports_by_bit cfg_data*] stat_req \
    [ports_by_bit stat_addr*] stat_valid stat_abort [ports_by_bit stat_data*] core_scan_out]
set north_row [concat $west_group core_clk $east_group]
set centre [expr {$die_width / 2.0 + $core_pin_pitch * ([llength $east_group] - [llength $west_group]) / 2.0}]
place_pin_row $north_row north $centre $core_pin_pitch $pin_layer_ns
