# ==============================================================================
# epm_lane.tcl   Lane partition flow settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set synth_vts        {LVT SLVT}
set synth_blackboxes {}
set synth_delay_ps   700
set hard_blocks      {}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline comes from the synthesized area with scan flops included, at the
# starting utilization. A fixed die_size overrides it.
set target_util      0.58
set aspect_ratio     0.92
set core_margin      1.08
set tap_halo         2.0
set die_size         {}

# Pins
set pin_layer_ns     M5
set pin_layer_ew     M4
set data_pin_pitch   1.2
set core_pin_pitch   0.48
set south_pins       {lane_rst_n lane_scan_in* lane_data* lane_clk lane_scan_out*}
set data_bus         lane_data
set data_clock       lane_clk

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set grid_top_layer   M6

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains by clock port: scan input and output ports, one pair a chain.
set scan_chains {
    lane_clk {lane_scan_in[0] lane_scan_out[0] lane_scan_in[1] lane_scan_out[1]
              lane_scan_in[2] lane_scan_out[2] lane_scan_in[3] lane_scan_out[3]}
    core_clk {core_scan_in core_scan_out}
}
set scan_enable      scan_en
set scan_max_length  1500

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density    0.65
set port_buffer      BUFx4_ASAP7_75t_L
set max_routing_layer M6
set place_repair_timing 1

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 30
set setup_margin           10
set hold_margin            10

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

set routing_adjustment     0.25
set filler_cells           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Capture row: two leaf buffers and a delay chain of equal cells on every bit
set capture_leaf_buffer    BUFx8_ASAP7_75t_L
set capture_delay_cell     BUFx2_ASAP7_75t_L
set capture_hold_margin    20
