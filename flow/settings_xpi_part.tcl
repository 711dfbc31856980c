# =============================================================================
# settings_xpi_part.tcl
# Partition settings by flow stage
# =============================================================================

set design xpi_part

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

set block_liberty {}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set target_utilization 0.53
set utilization_tolerance 0.03
set sram_halo          10.0
set sram_gap           80.0
set sram_masters       [list $tap_sram]

# Area growth from synthesis to the routed partition. Scan is counted per
# flop from the Liberty areas, and the tree, hold and repair cells come on
# top: 280,228 um2 after scan grew to 359,082 um2 routed in run final_1, and
# 322,306 um2 of it was placed before the tree.
set growth_tree_repair 1.28
set routed_growth      1.11

set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set clock_pin_layer       Metal5
set clock_port            clk_smp

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_gate_span      300.0
set clock_balance_window 0.25
# Release 1.1: the tree builder heads each gated branch and delay chain with
# sg13g2_buf_4 in place of 1.0's sg13g2_buf_16, which drew 8.86 mW of the
# partition's 17.63 mW of clock power in 1.0. The flow's balance keeps
# sg13g2_buf_4, since sg13g2_buf_1 there spread the routed sinks over
# 0.33 ns (power recovery record, section 3).
set cts_tree_root_buffer sg13g2_buf_4

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chains 4
set scan_clock_chains [dict create clk_smp {0 1 2 3}]

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set supply_pin_layer TopMetal1
set strap_pitch      75.6

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set signal_layer_bottom Metal2
set signal_layer_top    Metal5

# Setup is repaired once more on the extracted route, where the tree's
# balance leaves a capture leaf up to its window early
set eco_setup_repair 1
# The partition's setup repair on the extracted route keeps the margin that
# the top keeps: at 0.0 it left u_tap_read.taps_s2[70] to u_row1.sum_im_s3[4]
# at +0.019 ns in run R4, which set the flat figure across the hierarchy
set eco_setup_margin 0.04

# Spare regions: the planned partition change of up to a dozen gates and two
# registers in the loop's update, the slicer or the writeback. Each pattern
# places a group of its recipe at the centre of the instances it matches.
set spare_regions {
    u_loop.*        double
    u_writeback.*   double
    u_row1.tap_*    double
    u_row2.tap_*    double
}

# The channels between the SRAM pairs, south and north, hold the pins'
# logic with no room left in the routed layout, and lie more than the pitch
# from the nearest fill that can take a group. Each gets a group placed
# ahead of detailed placement: {name {x0 y0 x1 y1} recipe}, in um.
set spare_early_regions {
    south_channel {717.0 55.0 797.0 100.0} standard
    north_channel {717.0 655.0 797.0 700.0} standard
}
set spare_exempt_rows {}
