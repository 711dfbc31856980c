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
#     clock port aside; any other input port gets a diode beside each gate
#     that it drives at global route (hold_gate_diodes, below);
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

# The block, its units, the diode's master and diode_reach in units
proc diode_context {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    return [list $block $units [[ord::get_db] findMaster $::antenna_diode] \
        [expr {round($::diode_reach * $units)}]]
}

proc hold_diodes {} {
    global diode_boxes
    lassign [diode_context] block units master reach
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

# -----------------------------------------------------------------------------
# Diodes beside the gates that an input drives
# -----------------------------------------------------------------------------

# An input port that holds no diode beside its pin, because no row lies
# within diode_reach of it (the top's north stream inputs, and scan_in[9]
# in the top's corner) or because its net is the trunk (the clock port),
# gets one beside each gate that it drives instead. This is done at global
# route, once the tree is built and every cell stands legal: each diode
# takes the free site nearest the gate's pin within diode_reach, among all
# the placed cells, is fixed there (FIRM) and joins the port's net. A gate
# of a hardened block is left to the diodes beside the block's inputs.
proc hold_gate_diodes {} {
    global diode_boxes
    lassign [diode_context] block units master reach

    # Obstacles in bins of 50 um: the macros with their halos, the hard
    # blockages and every placed cell
    set bin [expr {50 * $units}]
    set bins [dict create]
    set boxes [diode_obstacles $block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                dict lappend bins $i,$j $box
            }
        }
    }

    set ports 0
    set held 0
    set missed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set gates {}
        set protected 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::antenna_diode} {
                set protected 1
            } elseif {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
                lappend gates $iterm
            }
        }
        if {$protected || [llength $gates] == 0} continue
        incr ports
        foreach iterm $gates {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set diode_boxes {}
            set span [expr {$reach + [$master getWidth] + [$master getHeight]}]
            for {set i [expr {max(0, $x - $span) / $bin}]} {$i <= ($x + $span) / $bin} {incr i} {
                for {set j [expr {max(0, $y - $span) / $bin}]} {$j <= ($y + $span) / $bin} {incr j} {
                    if {[dict exists $bins $i,$j]} {
                        lappend diode_boxes {*}[dict get $bins $i,$j]
                    }
                }
            }
            set name [diode_name gate_diode "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
            if {![hold_diode $block $master $name $x $y $reach]} {
                incr missed
                continue
            }
            # The stream ports' nets are held from repair (place.tcl), and a
            # held net takes no new pin until it is freed
            set held_net [$net isDoNotTouch]
            $net setDoNotTouch 0
            [[$block findInst $name] findITerm A] connect $net
            $net setDoNotTouch $held_net
            set diode [$block findInst $name]
            set box [$diode getBBox]
            dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr held
        }
    }
    utl::info FLW 191 "gate diodes: $held beside the gates of $ports input ports with no diode at the pin, $missed without a site"
    if {$missed > 0} {
        utl::error FLW 192 "$missed gate diodes found no free site within $::diode_reach um of their gates"
    }
    return $held
}
