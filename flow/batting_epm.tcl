# ==============================================================================
# batting_epm.tcl   Top level flow settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# ABC sees no SRAM access time, so the table read-modify-write path, which
# starts at an SRAM output 240 ps into the cycle, is mapped against 550 ps.
set synth_vts        {LVT SLVT}
set synth_blackboxes {epm_lane}
set synth_delay_ps   550
set hard_blocks      {epm_lane}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The lanes stand in a row on the south edge with channels of at most 12 um.
# The die width is a whole number of 14.784 um M7 periods (231 tracks). The
# band's 52% needs 26 periods (384.384 um), and the lane row fits in them
# with channels of 6.912 um, a 97.632 um pitch (specification section 8.2).
# At 10 um channels the die took 27 periods and the band started at 50.4%.
set lane_instances   {u_lane0 u_lane1 u_lane2 u_lane3}
set channel_width    6.912
set sram_halo        1.0

# Over an SRAM column only M6 runs east to west, and about 630 nets cross the
# middle of the band, against some 430 M6 tracks. A strip kept for routing
# between the lanes and the SRAMs adds M2, M4 and M6 tracks along the band.
set routing_strip    10.8

# The die height is a whole number of rows, and with the SRAMs flush with the
# north edge it also puts their M4 pins on the 0.048 um M4 tracks. Off the
# tracks by a quarter pitch, pins of five SRAMs stopped detailed routing
# (DRT-0255). Both hold at multiples of 2.16 um.
set die_height_step  2.16
set tap_halo         1.0
set m7_period        14.784
set target_util      0.52
set die_size         {}

# Column of SRAMs over each lane, from the partition's west edge: offset of
# the macro's west edge (negative counts from the east edge) and orientation.
set sram_column {
    pattern  {0.0     MY}
    burst    {-21.72  R0}
    spacing  {-8.36   R0}
}
set pin_channel_width 5.0

# Pins
set pin_layer_ns     M5
set pin_layer_ew     M6
set core_pin_pitch   0.48
set ring_pin_pitch   0.64

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set grid_top_layer   M9
set m7_strap_pitch   14.784
set m8_strap_pitch   9.6
set m9_strap_pitch   9.6

# Bump array assumed over the top, fed on M9 (flow/bumps.tcl)
set bump_pitch       38.4
set bump_pad         20.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Eight chains: the core clock takes six, the ring clock two. The chains are
# sized again from the flop counts once the top is synthesized.
set scan_chains {
    core_clk {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
              scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5]}
    ring_clk {scan_in[6] scan_out[6] scan_in[7] scan_out[7]}
}
set scan_enable      scan_en
set scan_max_length  1500

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density    0.60
set port_buffer      BUFx4_ASAP7_75t_L
set max_routing_layer M7
set place_repair_timing 1

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

set clock_root_buffer      BUFx12f_ASAP7_75t_L

# CCLK runs from its north pin on a trunk: a root between the middle
# columns, a buffer between each pair of columns and a tap over the centre of
# each lane, 21 um below the north edge. The tree builder grows one tree from
# each tap. The ECO stage balances the columns on the routed extraction by
# the size of each tap, and hangs each lane's clock buffer on the node that
# centres the lane on them.
set clock_trunk_port       core_clk
set clock_trunk_buffer     BUFx12f_ASAP7_75t_L
set clock_trunk_depth      21.0
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     12
set clock_cluster_diameter 15

# The tree builder's obstruction-aware mode projected every sink of the band
# onto one line at the top of its region (sink region height 0), so clusters
# ran the full 40 um height of the band and leaf slews reached 133 ps at SS
# with placement parasitics. Without it, and with clusters of 12 within 15 um,
# the worst leaf read 47 ps.
set clock_tree_options     {-no_obstruction_aware}

# A register that the tree builder hangs on an inner tree net gets a leaf
# buffer of its own (flow/cts.tcl).
set clock_stray_buffer     BUFx4_ASAP7_75t_L
set setup_margin           10

# The SRAMs need 50 ps of hold at every input. Clocked from the stage above
# the leaves, about 55 ps early, they need few hold buffers, and their read
# paths gain the same time. The table's read-modify-write runs from SRAM to
# SRAM and does not move.
set sram_clock_level       1
set hold_margin            10

# Each SRAM clock pin gets a buffer of its own beside the node that it takes,
# so that the node drives one pin where it drove the SRAM's wire: hung on
# the node with their wires, two SRAM clock pins read 214 ps of slew at TT
# and the node's latest leaf switched 109 ps after it (run 23).
set sram_clock_buffer      BUFx12f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

set routing_adjustment     0.25
set filler_cells           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
