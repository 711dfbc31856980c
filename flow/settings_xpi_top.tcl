# =============================================================================
# settings_xpi_top.tcl
# Top-level settings by flow stage
# =============================================================================

# The top runs at the common thread count. Its timing-driven global placement
# wrote equal databases at 1, 4 and 8 threads from one floorplan, and at 12
# threads two runs with equal inputs (Y5 and R7) departed at the iteration
# that keeps the resizer's changes.

set design xpi_top

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The partition comes in as a black box from its own timing model
set partition_master xpi_part
set block_liberty    $partition_views/xpi_part_slow.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Channels of 40 um leave TopMetal1 room for a double-width riser beside each
# channel's supply pair
set die_aspect         5.0
set edge_margin        30.0
set partition_channel  40.0
set partition_halo     10.0
set partition_count    4
set sram_halo          10.0
set sram_masters       [list $table_sram]
set centre_column      320.0
set target_utilization 0.45
set utilization_tolerance 0.10
set growth_tree_repair 1.18

set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set clock_pin_layer       TopMetal1
set clock_port            clk_smp
# Rows at the north end of the clock pin's channel, at the top of the stream
# bays' band, for the buffer that takes the clock port's net (clock bay)
set clock_bay_rows        2

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The top's own chains. Partition p brings its four on scan_in[4p+7:4p+4].
set scan_chains 4
set scan_clock_chains [dict create clk_smp {0 1 2} clk_host {3}]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Stream port buffers: the bay beside each partition, its height and its
# clearance below the partitions' top, the span of pins at the partition's
# end above the bay, and the buffer that drives the run along the strip
set stream_port_pattern sym*
set stream_port_buffer  sg13g2_buf_4
set stream_bay_sides    {west west east east}
set stream_bay_height   90.0
set stream_bay_clear    25.0
set stream_port_span    40.0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Longest spread of one leaf net's and one clock gate's registers along the
# band, and the window of the top's own sinks. Groups of the lane's stage
# registers are split down to two, because groups of 8 to 15 still spanned
# 900 um and reached 199 ps of clock slew at typical.
set clock_leaf_span            300.0
set clock_gate_span            200.0
set clock_gate_group           2
set clock_balance_window       0.30
# The table SRAMs keep the tree's own arrival: delayed with the early
# leaves, one launched its 5.94 ns read three buffers late and missed setup
set clock_balance_skip_macros  1

# Delay cells between the register tap and the top's own tree, coarse first
set tap_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}

# The spine and the tree's upper levels stay on Metal5 and TopMetal1, and
# clock wires are estimated as Metal5 once the tree is built
set clock_layer_bottom Metal5
set clock_wire_layer   Metal5

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set supply_pin_layer TopMetal2
set strap_pitch      75.6
set top_strap_width  10.0
set pair_spacing     4.0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set signal_layer_bottom Metal2
set signal_layer_top    TopMetal1

# Setup is repaired once more on the extracted route, and the trunk rule is
# left to the detailed router. The repair keeps a margin: with none, run E1
# left the lane path taps_s0[56] to det_rows_s1[113] at +0.006 ns in the
# flow's timing and in flat timing (both on the kit's Liberty, which reads
# that path 0.14 ns slower than sign-off's copy does), short of release 1.0's
# flat figure of +0.016 ns.
set eco_setup_repair         1
set eco_setup_margin         0.04
set trunk_rule_detailed_only 1
# The risers' upright guides stand in a gcell column with a TopMetal1 track
# for the trunk rule (steer_trunk_guides in the common procedures)
set trunk_guide_pattern clk_trunk_riser*
set trunk_guide_layer   TopMetal1
# and every upright guide of a trunk net taller than the trunk check's
# allowance goes to TopMetal1, in a column with a track for the rule
set trunk_lift_pattern  clk_trunk_*
set trunk_lift_height   15.0

# Spare regions: the register file, the host bridge, the start of the
# cfg_adapt runs and each partition's cfg_adapt pin, where the adaptation
# hold gates a partition's run (each run of the base also feeds the next
# partition's). A pattern with a slash names pins.
set spare_regions {
    u_registers.*          control
    u_registers.cfg_adapt* double
    u_bridge_host.*        double
    u_bridge_sample.*      double
    u_part0/cfg_adapt      double
    u_part1/cfg_adapt      double
    u_part2/cfg_adapt      double
    u_part3/cfg_adapt      double
}

# The stream bays on the die's west and east margins are 16.32 um wide,
# narrower than the spare flop (16.8 um), and the nearest other rows lie
# 650 um south of them, so their port buffers are left out of the pitch. So
# is the clock port buffer in the clock bay, whose two rows of about 20 um
# hold no group, for the same reason.
set spare_exempt_rows {STREAM_BAY_0_* STREAM_BAY_3_* CLOCK_BAY_*}
