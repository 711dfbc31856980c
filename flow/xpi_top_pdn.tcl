# =============================================================================
# xpi_top_pdn.tcl
# Top supply straps and partition grids
# =============================================================================

# TopMetal1 pairs on a pitch that divides the partition pitch and sits on
# the 5 nm grid, so that a VDD and VSS pair runs up every channel. Without them the
# TopMetal2 straps over the partitions join the band only through the
# partitions' own grids.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach index {0 1} {
    set box [[$block findInst u_part$index] getBBox]
    set left($index)  [expr {[$box xMin] / double($units)}]
    set right($index) [expr {[$box xMax] / double($units)}]
}
set part_pitch [expr {$left(1) - $left(0)}]
set pairs [expr {int(ceil($part_pitch / $strap_pitch))}]
while {abs(fmod($part_pitch * 200.0 / $pairs, 1.0)) > 1e-6 && abs(fmod($part_pitch * 200.0 / $pairs, 1.0) - 1.0) > 1e-6} {
    incr pairs
}
set pair_pitch [expr {$part_pitch / $pairs}]
set pair_centre [expr {($right(0) + $left(1)) / 2.0 - [[$block getCoreArea] xMin] / double($units)}]
set pair_offset [expr {fmod($pair_centre, $pair_pitch) - 2.2 - $pair_spacing / 2.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing $pair_spacing \
    -pitch $pair_pitch -offset $pair_offset
# TopMetal2 runs east-west over the whole die, the partitions included
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width \
    -pitch $strap_pitch -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# Partition grids
# -----------------------------------------------------------------------------

# A partition's own TopMetal1 straps are its supply pins, joined from TopMetal2
define_pdn_grid -name partition -macro -cells xpi_part -grid_over_boundary \
    -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
