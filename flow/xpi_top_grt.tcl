# =============================================================================
# xpi_top_grt.tcl
# Diodes at the partitions' pins
# =============================================================================

# At the top the partition's own pins carry no antenna values either. The
# diodes beside the partitions' inputs are held at placement (diodes.tcl);
# here a diode goes beside each gate that a partition drives, and is
# legalized beside it.
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xpi_part"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} continue
            if {[[[$load getInst] getMaster] getName] eq $antenna_diode} continue
            set load_box [[$load getInst] getBBox]
            place_diode $block $diode_master "part_diode_[incr count]" $net \
                [$load_box xMax] [$load_box yMin]
        }
    }
}
incr edge_diodes $count

# The margins beside u_part0 and u_part3 are 30 um wide, and each carries
# the 84 stream nets of its bay between the bay and the north strip. With the
# common adjustments they offered about 72 upright tracks and overflowed, and
# at 0.45 and 0.05 twelve gcells stayed over; the 40 um channels did not.
# Metal2 and Metal4, 20% and 6% used at the top, keep more of their tracks.
set route_adjustment(Metal2) 0.3
set route_adjustment(Metal4) 0.0

# The clock trunk's nets are routed alone at the end of the stage, ahead of
# the others (trunk_route.tcl)
set trunk_route_first {clk_smp clk_trunk_*}
