# =============================================================================
# grt.tcl
# Edge diodes, global route and antenna repair
# =============================================================================

source flow/load.tcl
read_stage cts $repair_corners
set ::clock_tree_built 1
read_constraints slow
unset_case_analysis [get_ports {scan_en test_mode}]
set_parasitic_estimates
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Diodes
# -----------------------------------------------------------------------------

# The diodes held at placement beside the input ports and the macros' inputs
# join their pins' nets (diodes.tcl)
source flow/diodes.tcl
set edge_diodes [connect_held_diodes]

# Inputs with no diode beside the pin get one beside each gate that they
# drive (diodes.tcl)
incr edge_diodes [hold_gate_diodes]

# A diode placed here, for the level's own file, is legalized with the rest
proc place_diode {block master name net x y} {
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}
set diode_master [[ord::get_db] findMaster $antenna_diode]

# Level-specific diodes
if {[file exists flow/${level}_grt.tcl]} {
    source flow/${level}_grt.tcl
}
utl::info FLW 70 "$edge_diodes edge diodes"
global_connect
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Trunk rules on the nets that climb a channel
set held_rules [hold_trunk_rules]

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
    -clock $clock_layer_bottom-$signal_layer_top
foreach layer [array names route_adjustment] {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -congestion_iterations 100 -congestion_report_file $out/grt_congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Slew and hold on the global route
# -----------------------------------------------------------------------------

# Routes through the gaps between the SRAMs detour far beyond the placement
# estimate, so slews are repaired again. Setup is left alone, because it reads
# about 0.6 ns worse on the global route than once extracted.
estimate_parasitics -global_routing
repair_design -slew_margin $tree_slew_margin -cap_margin $tree_cap_margin -match_cell_footprint
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_limit
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $out/grt_congestion_repair.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# After the diodes, the router reroutes the changed nets and by default tries
# to clear any overflow they meet. On the partition with the 1.1 tree that
# incremental route had not ended after 18 minutes (runs W9 and W10), so the
# overflow is left to detailed routing, whose violations the next stage
# counts (FLW 80) and sign-off's DRC judges.
repair_antennas_on_held_nets $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin \
    -allow_congestion
check_placement -verbose
check_antennas -report_file $out/grt_antennas.rpt

# -----------------------------------------------------------------------------
# Timing on the global route
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
foreach role $repair_corners {
    report_checks -path_delay min_max -scenes $role -format end -group_path_count 1
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_design_area
steer_trunk_guides $held_rules
foreach {net rule} $held_rules {
    $net setNonDefaultRule $rule
}

# Where the level's file names the trunk nets, they are routed alone, ahead
# of the others (trunk_route.tcl)
if {[info exists trunk_route_first]} {
    source flow/trunk_route.tcl
    route_trunk_first
}
write_db $out/grt.odb
