# =============================================================================
# diodes.tcl
# Antenna diodes held beside input ports and SRAM inputs
# =============================================================================

# A diode protects a gate in the GDS only from the metal that joins it to the
# gate's net, so it must stand where a short run on the pin's own layer
# reaches it. Placed at global route and legalized among the placed cells,
# the partition's port diodes landed up to 130 um from their pins, and the
# top's long Metal3 runs to the partition's Metal2 stream pins then broke the
# rule in the top's GDS. So each diode is held on a free site beside its pin
# at placement, before legalization, fixed (FIRM) and unconnected; the global-route
# stage joins it to the pin's net (connect_held_diodes).
#
# The held pins:
#   - every signal input port with rows within diode_reach of it, the trunk's
#     clock port aside;
#   - every signal input of a hardened block, the SRAMs and at the top the
#     partitions, beyond the halo on the pin's side, unless a tie cell drives
#     it (each tie cell stands beside its one pin and joins it there as a
#     driver) or it is a clock pin, which a leaf buffer of the tree or the
#     trunk drives from close by, or no row is within diode_reach of it. An
#     SRAM's own wire takes up to 41% of the limit, and repair_antennas left
#     some of its inputs over it. The partition's stream pins on the top's
#     north strip have no rows near: the partition's own port diodes beside
#     them protect them.

# Free-site search. The obstacles are the placed macros with their halos,
# the hard placement blockages and the diodes held so far.
proc diode_obstacles {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
            } else {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc box_overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# Rows ordered by their distance in y from the wanted y, within reach
proc rows_near {block y reach} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
        if {$distance <= $reach} {
            lappend rows [list $distance $row]
        }
    }
    return [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
}

# The free site nearest x on the nearest row to y, or an empty list
proc free_diode_site {block master x y reach} {
    global diode_boxes
    set width  [$master getWidth]
    set height [$master getHeight]
    foreach row [rows_near $block $y $reach] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        set first [expr {round(double($x - $origin) / $site)}]
        set steps [expr {$reach / $site}]
        for {set step 0} {$step <= $steps} {incr step} {
            foreach index [list [expr {$first - $step}] [expr {$first + $step}]] {
                set x0 [expr {$origin + $index * $site}]
                set x1 [expr {$x0 + $width}]
                if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
                set y0 [$box yMin]
                if {[box_overlaps $diode_boxes $x0 $y0 $x1 [expr {$y0 + $height}]]} continue
                lappend diode_boxes [list $x0 $y0 $x1 [expr {$y0 + $height}]]
                return [list $x0 $y0 [$row getOrient]]
            }
        }
    }
    return {}
}

proc hold_diode {block master name x y reach} {
    set site [free_diode_site $block $master $x $y $reach]
    if {$site eq ""} {
        utl::warn FLW 74 [format "no free site for %s within %.1f um of %.2f %.2f" $name \
            [expr {$reach / double([$block getDbUnitsPerMicron])}] \
            [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
        return 0
    }
    lassign $site x0 y0 orient
    set diode [odb::dbInst_create $block $master $name]
    $diode setOrient $orient
    $diode setLocation $x0 $y0
    $diode setPlacementStatus FIRM
    return 1
}

# Brackets in an instance name break its pins' names in the SPEF
proc diode_name {prefix text} {
    return "${prefix}_[regsub -all {[^A-Za-z0-9_]} $text _]"
}

proc held_masters {} {
    set masters $::sram_masters
    if {[info exists ::partition_master]} {
        lappend masters $::partition_master
    }
    return $masters
}

proc macro_pin_held {iterm} {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        return 0
    }
    set pin [[$iterm getMTerm] getName]
    if {[string match -nocase *clk* $pin] || $pin in [list $::clock_port]} {
        return 0
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match *tie* [[[$other getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc hold_diodes {} {
    global diode_boxes
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::antenna_diode]
    set reach [expr {round($::diode_reach * $units)}]
    set diode_boxes [diode_obstacles $block]
    set ports 0
    set missed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] eq $::clock_port || [$bterm getNet] eq "NULL"} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[llength [rows_near $block $y $reach]] == 0} continue
        if {[hold_diode $block $master [diode_name edge_diode [$bterm getName]] $x $y $reach]} {
            incr ports
        } else {
            incr missed
        }
    }
    set pins 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni [held_masters]} continue
        set inst_box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![macro_pin_held $iterm]} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
            if {[$box yMax] - [$inst_box yMin] < [$inst_box yMax] - [$box yMin]} {
                set y [$inst_box yMin]
            } else {
                set y [$inst_box yMax]
            }
            if {[llength [rows_near $block $y $reach]] == 0} continue
            set name [diode_name macro_diode "[$inst getName]_[[$iterm getMTerm] getName]"]
            if {[hold_diode $block $master $name $x $y $reach]} {
                incr pins
            } else {
                incr missed
            }
        }
    }
    utl::info FLW 75 "diodes held: $ports beside input ports, $pins beside inputs of [join [held_masters] {, }], $missed without a site"
    if {$missed > 0} {
        utl::error FLW 76 "$missed diodes found no free site within $::diode_reach um of their pins"
    }
}

# At global route: each held diode joins the net of its pin as the pin is
# now, after port buffers, repair and the tree
proc connect_held_diodes {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach bterm [$block getBTerms] {
        dict set nets [diode_name edge_diode [$bterm getName]] [$bterm getNet]
    }
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ni [held_masters]} continue
        foreach iterm [$macro getITerms] {
            if {[macro_pin_held $iterm]} {
                dict set nets [diode_name macro_diode "[$macro getName]_[[$iterm getMTerm] getName]"] [$iterm getNet]
            }
        }
    }
    set joined 0
    set removed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $::antenna_diode} continue
        if {![string match edge_diode_* $name] && ![string match macro_diode_* $name]} continue
        if {[[$inst findITerm A] getNet] ne "NULL"} continue
        if {![dict exists $nets $name] || [dict get $nets $name] eq "NULL"} {
            odb::dbInst_destroy $inst
            incr removed
            continue
        }
        [$inst findITerm A] connect [dict get $nets $name]
        incr joined
    }
    utl::info FLW 77 "held diodes: $joined joined to their pins' nets, $removed without a net removed"
    return $joined
}
