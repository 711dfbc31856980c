# =============================================================================
# settings_common.tcl
# Kit views and tool settings for both levels
# =============================================================================

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef  $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set tap_sram   RM_IHPSG13_2P_256x32_c2_bm_bist
set table_sram RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lefs [list $kit/sg13g2_sram/lef/$tap_sram.lef \
                    $kit/sg13g2_sram/lef/$table_sram.lef]

# Long-life Liberty copies by corner role
set longlife_dir build/longlife
set corner_name(slow)    slow_1p08V_125C
set corner_name(typical) typ_1p20V_25C
set corner_name(fast)    fast_1p32V_m40C
set sram_corner(slow)    slow_1p08V_125C
set sram_corner(typical) typ_1p20V_25C
set sram_corner(fast)    fast_1p32V_m55C
foreach role {slow typical fast} {
    set liberty($role) [list \
        $longlife_dir/sg13g2_stdcell_$corner_name($role).lib \
        $longlife_dir/${tap_sram}_$sram_corner($role).lib \
        $longlife_dir/${table_sram}_$sram_corner($role).lib]
}

# The routed partition's views, read by the top: its flow takes those of the
# repaired partition, before the spares, and its own views the final ones
set partition_views       build/xpi_part/views_base
set partition_final_views build/xpi_part/views

# -----------------------------------------------------------------------------
# Cell choices
# -----------------------------------------------------------------------------

# The clock gates stay usable by instantiation, never by mapping or sizing
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high       {sg13g2_tiehi L_HI}
set tie_low        {sg13g2_tielo L_LO}
set small_buffer   {sg13g2_buf_1 A X}
set abc_driver     sg13g2_buf_4
set abc_load_ff    6.0
set clock_period   7.407

# -----------------------------------------------------------------------------
# Floorplan grid
# -----------------------------------------------------------------------------

set site        CoreSite
set site_width  0.48
set row_height  3.78
set track_x     0.48
set track_y     0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Core inset from the die, on the track grid, so that the rails and straps
# at the core edge stay inside the outline
set core_margin_x 3.84
set core_margin_y 3.78

# -----------------------------------------------------------------------------
# Placement and repair
# -----------------------------------------------------------------------------

# THREADS in the environment overrides the thread count for a shared machine
set thread_count      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set place_density     0.60
set max_fanout        8
set slew_margin       0
set cap_margin        0

set global_place_args {-timing_driven}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too, so leaf clusters stay at 8
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer      sg13g2_buf_16
# Root buffer of every net that the tree builder makes. The top keeps
# release 1.0's; the partition sets its own (power recovery record)
set cts_tree_root_buffer sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  100
set clock_layer_bottom   Metal4
# A clock port other than the trunk's gets a root buffer by the pin where its
# loads stand farther than this, in um, from it (cts.tcl)
set clock_port_reach     30.0

# Clock gates are cloned where their registers spread wider than the span,
# down to groups of the given size, and early leaves are delayed by one
# buffer a round until the level's window holds every sink
set clock_balance_buffer sg13g2_buf_4
set clock_balance_step   0.12
set clock_balance_rounds 4
set clock_gate_group     8

# -----------------------------------------------------------------------------
# Timing repair after the tree
# -----------------------------------------------------------------------------

# Slews ended past the limit where repair had no margin. Hold is repaired
# again on the global route, because extraction read it 0.13 ns worse than
# the placement estimate, and a margin of 0.15 here tripled the hold buffers
# and overflowed the south gap.
set repair_corners     {slow fast}
set setup_margin       0.1
set hold_margin        0.05
set route_hold_margin  0.05
set shift_hold_margin  0.05
set hold_buffer_limit  30
set eco_hold_margin    0.03
set eco_setup_margin   0.0
set tree_slew_margin   20
set tree_cap_margin    20

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Metal2 and Metal3 are kept lighter than the upper layers, which halved the
# detailed route against a flat adjustment
set route_adjustment(Metal2)    0.65
set route_adjustment(Metal3)    0.5
set route_adjustment(Metal4)    0.15
set route_adjustment(Metal5)    0.15
set route_adjustment(TopMetal1) 0.15
set antenna_diode   sg13g2_antennanp
# A held diode takes the free site nearest its pin within this reach, in um,
# along and across the rows (diodes.tcl)
set diode_reach     20.0
set antenna_rounds  5
set antenna_margin  10
set filler_cells    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64

# Nominal extraction rules of the kit, scaled by the spread of its other sets
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale(slow)    1.12
set rc_scale(typical) 1.0
set rc_scale(fast)    0.88

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Groups of spare cells for metal-only changes, inserted into the fill of the
# routed and repaired database (specification, section on spare cells).
# Every own cell lies within spare_pitch um of a group that holds each kind.
# A recipe gives pairs of master and count; a group also gets one tie cell
# for each spare_tie_fanout inputs, the Liberty fanout limit of 8.
set spare_prefix       spare_
set spare_fill_prefix  FILLER_SPARE_
set spare_tie          {sg13g2_tielo L_LO}
set spare_tie_fanout   8
set spare_pitch        150.0
set spare_bin          25.0
# The spread of a group's cells from its centre that the plan allows for;
# each bin is then covered by the group's measured spread
set spare_plan_spread  20.0
set spare_group_limit  120
# Antenna diodes stay unconnected, for new long nets of a metal change
set spare_recipe(standard) {
    sg13g2_sdfrbpq_1 1  sg13g2_slgcp_1 1
    sg13g2_nand2_1 1  sg13g2_nor2_1 1  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1  sg13g2_mux2_1 1  sg13g2_xor2_1 1
    sg13g2_inv_1 1  sg13g2_inv_4 1  sg13g2_buf_2 1  sg13g2_buf_8 1  sg13g2_dlygate4sd3_1 1
    sg13g2_antennanp 2
}
set spare_recipe(double) [lmap {item} $spare_recipe(standard) {
    expr {[string is integer -strict $item] ? 2 * $item : $item}
}]
# The top's register file: for the per-stream adaptation hold, four
# registers with their load multiplexers, read-back gates with their
# inverters, buffers for the decode, strobe and scan-enable nets, and diodes
# for the new runs to the partitions' pins
set spare_recipe(control) {
    sg13g2_sdfrbpq_1 4  sg13g2_slgcp_1 1
    sg13g2_nand2_1 2  sg13g2_nor2_1 4  sg13g2_a21oi_1 4  sg13g2_o21ai_1 2  sg13g2_mux2_1 4  sg13g2_xor2_1 1
    sg13g2_inv_1 4  sg13g2_inv_4 1  sg13g2_buf_2 6  sg13g2_buf_8 4  sg13g2_dlygate4sd3_1 2
    sg13g2_antennanp 8
}
