# =============================================================================
# drt.tcl
# Filler, detailed route and extraction
# =============================================================================

source flow/load.tcl
read_stage grt slow
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
    -clock $clock_layer_bottom-$signal_layer_top

# -----------------------------------------------------------------------------
# Filler
# -----------------------------------------------------------------------------

# Placed ahead of detailed routing, where they stay clean. Decap cells are
# left out.
filler_placement $filler_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $out/drt_violations.rpt -droute_end_iter $route_iterations -verbose 1

# Antennas that detailed routing leaves get diodes and another route. The
# filler steps aside while the diodes are placed.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file $out/drt_antennas_$round.rpt]
    utl::info FLW 81 "round $round: $antennas antenna violations"
    if {$antennas == 0} break
    remove_fillers
    repair_antennas_on_held_nets $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $out/drt_violations.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $out/drt_antennas.rpt

set violations 0
if {[file exists $out/drt_violations.rpt]} {
    set report [open $out/drt_violations.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
utl::info FLW 80 "$violations routing violations"

# -----------------------------------------------------------------------------
# Save and extraction
# -----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
report_design_area
write_db $out/route.odb
source flow/extract.tcl
write_corner_spefs route
