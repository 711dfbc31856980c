# =============================================================================
# xpi_part_pdn.tcl
# Partition supply straps
# =============================================================================

add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset 13.6
