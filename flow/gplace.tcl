# ==============================================================================
# gplace.tcl   Global placement and scan stitching
# ==============================================================================

source flow/common.tcl
load_stage 4_pdn
set_dont_use_cells

# ------------------------------------------------------------------------------
# Capture row
# ------------------------------------------------------------------------------

# Each flop that a data pin drives sits just inside the south edge above its
# pin, on two rows because a scan flop is wider than the pin pitch. Its D wire
# is then a few microns long and alike on every bit.
if {[info exists data_bus]} {
    set block [ord::get_db_block]
    set rows  [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
    set captured 0
    foreach bterm [$block getBTerms] {
        if {![string match ${data_bus}* [$bterm getName]]} continue
        regexp {\[(\d+)\]$} [$bterm getName] -> bit
        set flops [lmap iterm [[$bterm getNet] getITerms] {
            expr {[[$iterm getMTerm] getName] eq "D" ? [$iterm getInst] : [continue]}
        }]
        if {[llength $flops] != 1} {
            stage_fail "[$bterm getName] drives [llength $flops] flops, one expected"
        }
        set flop [lindex $flops 0]
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set width [[$flop getMaster] getWidth]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
        set row [lindex $rows [expr {$bit % 2 + 1}]]
        set site_width [[$row getSite] getWidth]
        lassign [$row getOrigin] row_x row_y
        set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x $row_y
        $flop setPlacementStatus FIRM
        incr captured
    }
    puts "Capture flops placed: $captured"
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/stitch.tcl
global_connect
estimate_parasitics -placement
report_design_area
save_stage 5_gplace
