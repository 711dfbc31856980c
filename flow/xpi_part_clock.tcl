# =============================================================================
# xpi_part_clock.tcl
# Partition clock trunk from the west pin
# =============================================================================

# The tree builder gives the macros and the registers roots of their own,
# so one buffer on the pin's row drives both, and the trunk runs straight
# along one track.
set pin_box [$clock_bterm getBBox]
set roots {}
foreach iterm [[$clock_bterm getNet] getITerms] {
    lappend roots [$iterm getInst]
}
set root_x 0
foreach inst $roots {
    set root_x [expr {$root_x + [[$inst getBBox] xMin] / double([llength $roots])}]
}
set pin_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core_y   [[$block getCoreArea] yMin]
set row_step [expr {round($row_height * $units)}]
set trunk_y  [expr {$core_y + (($pin_y - $core_y) / $row_step) * $row_step}]
insert_buffer -net [[$clock_bterm getNet] getName] -buffer_cell $cts_root_buffer \
    -location [list [expr {$root_x / $units}] [expr {$trunk_y / double($units)}]] \
    -buffer_name trunk_root -net_name ${clock_port}_tree
set trunk_nets [list [$clock_bterm getNet]]
utl::info FLW 61 [format "trunk %s to %d root(s) on %s, roots at x %.2f" [[$clock_bterm getNet] getName] \
    [llength $roots] $trunk_layers [expr {$root_x / $units}]]
