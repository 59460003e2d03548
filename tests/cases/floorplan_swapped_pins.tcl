# ==============================================================================
# floorplan_swapped_pins.tcl   Lane data bits 3 and 4 in swapped places
# ==============================================================================

# Deliberately broken input for the floorplan check: the pin order check must
# report lane_data[3] and lane_data[4] out of ascending order.
set block [ord::get_db_block]
set boxes {}
foreach name {lane_data[3] lane_data[4]} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    dict set boxes $name [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0]
}
place_pin -pin_name lane_data[3] -layer M5 -location [dict get $boxes lane_data[4]] -pin_size {0.024 0.240} -force_to_die_boundary
place_pin -pin_name lane_data[4] -layer M5 -location [dict get $boxes lane_data[3]] -pin_size {0.024 0.240} -force_to_die_boundary
