# =============================================================================
# xpi_top_grt.tcl
# Diodes at the partitions' pins
# =============================================================================

# At the top the partition's own pins carry no antenna values either. A diode
# goes beside each partition input and beside each gate that a partition
# drives, where rows are near. The stream pins on the north edge are fed over
# 20 um from the die edge and have no rows beside them.
set reach [expr {round(50.0 * $units)}]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xpi_part"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$iterm isInputSignal]} {
            if {![near_row $block $x $y $reach]} continue
            place_diode $block $diode_master "part_diode_[incr count]" $net $x [expr {$y - $reach}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} continue
                set load_box [[$load getInst] getBBox]
                place_diode $block $diode_master "part_diode_[incr count]" $net \
                    [$load_box xMax] [$load_box yMin]
            }
        }
    }
}
incr edge_diodes $count
