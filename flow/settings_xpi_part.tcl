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

# The partition's groups also hold a tie-high cell, for a spare flop's reset
# pin where the stage registers have no reset. A port group has four delay
# cells, for hold on an SRAM's port B after a writeback change.
lappend spare_recipe(standard) sg13g2_tiehi 1
lappend spare_recipe(double)   sg13g2_tiehi 2
set spare_recipe(port) $spare_recipe(standard)
lset spare_recipe(port) [expr {[lsearch -exact $spare_recipe(port) sg13g2_dlygate4sd3_1] + 1}] 4

# Spare regions for the planned partition change of up to a dozen gates and
# two registers in the loop's update, the slicer or the writeback: a group of
# the recipe at the centre of the instances, or of the pins, that each
# pattern matches. The update's last stage lies in two strips a row, 160 um
# and more from the centre of the row's registers.
set spare_regions {
    u_loop.*               double
    u_writeback.*          double
    u_row1.tap_co_s6*      double
    u_row1.tap_xp_s6*      double
    u_row2.tap_co_s6*      double
    u_row2.tap_xp_s6*      double
    u_tap11.u_sram/B_DIN*  port
    u_tap12.u_sram/B_DIN*  port
    u_tap21.u_sram/B_DIN*  port
    u_tap22.u_sram/B_DIN*  port
}

# The channels between the SRAM pairs (rows ROW_*_2, south and north) hold
# the pins' logic and export registers with 4% of their sites free in gaps of
# one or two sites, so no group fits there in the routed layout, and parts of
# them lie beyond the pitch of the fill outside. A group placed in the south
# channel ahead of detailed placement took the global route from no overflow
# to 110 (run X1), so their cells are left out of the pitch.
set spare_exempt_rows {ROW_*_2}
