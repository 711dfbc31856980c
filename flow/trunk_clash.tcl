# =============================================================================
# trunk_clash.tcl
# Other nets held clear of the fixed trunk wires
# =============================================================================

# Sourced by clash.tcl after trunk_route.tcl, whose wire_fixed, copy_wires,
# set_guides_aside and give_guides_back it uses, and diodes.tcl, whose
# box_overlaps it uses.

# The detailed router keeps a fixed trunk wire, but does not hold the other
# nets to their spacing from it, and neither it nor its checker in the same
# session reports such a net: in run A1 it left a signal's via on the Metal2
# of a trunk's jog, over a hold buffer's input pin, and in run A2 Metal5 via
# pads 0.12 um from the spine. The router's checker finds them only in a
# session that reads the database afresh, before any route. So each fixed
# trunk wire is copied as special wiring and its net marked special with its
# guides set aside, as for the global route (trunk_route.tcl). A cell with a
# signal pin under the trunk's Metal1 or Metal2 is moved out from under it,
# the checker finds the other nets that break a rule against the copies, and
# those nets and the moved cells' nets are routed again around the copies. A
# clock net is left: the copies carry no rule of their own, and in run A1
# the one clock net that the checker found beside a trunk, sign-off's
# routing check did not report. The fill is taken out and put back around
# the moves, with fill_prefix where it is given. Returns the count of
# violations against the copies found and the count of moved cells and
# rerouted nets; the layout is changed only where the second is not zero.
proc clear_trunk_clashes {prefix route_report fill_prefix} {
    global route_iterations filler_cells
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set held {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [wire_fixed $net]} {
            lappend held $net [set_guides_aside $net] [copy_wires $net]
            $net setSpecial
        }
    }
    if {[llength $held] == 0} {
        return {0 0}
    }
    set held_names [lmap {net guides copy} $held {$net getName}]
    global_route -start_incremental

    # Cells with a signal pin under the trunk's Metal1 or Metal2
    set margin [expr {round(0.48 * $units)}]
    set low {}
    foreach {net guides copy} $held {
        foreach box [$copy getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {Metal1 Metal2}} continue
            } elseif {[[$box getTechLayer] getName] ni {Metal1 Metal2}} {
                continue
            }
            lappend low [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set reroute {}
    set moved 0
    set movers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        if {![box_overlaps $low [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
        set under 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getName] in $held_names} continue
            set pin [$iterm getBBox]
            if {[box_overlaps $low [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]} {
                set under 1
            }
        }
        if {!$under} continue
        lappend movers $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getName] ni $held_names &&
                [lsearch -exact $reroute $net] < 0} {
                lappend reroute $net
            }
        }
        incr moved
    }
    if {$moved > 0} {
        # Only the moved cells leave their places: the others are locked
        # around the legalization, and the blockages cover the trunk's
        # shapes under the moved cells alone
        remove_fillers
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movers $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set blockages {}
        foreach box $low {
            foreach inst $movers {
                set cell [$inst getBBox]
                if {[box_overlaps [list $box] [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]} {
                    lappend blockages [odb::dbBlockage_create $block {*}$box]
                    break
                }
            }
        }
        detailed_placement
        foreach blockage $blockages {
            odb::dbBlockage_destroy $blockage
        }
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        if {$fill_prefix ne ""} {
            filler_placement -prefix $fill_prefix $filler_cells
        } else {
            filler_placement $filler_cells
        }
        global_connect
    }

    # Other nets that break a rule against the copies
    drt::check_drc -output_file ${prefix}_1.rpt -marker_name trunk_clash_1
    set file [open ${prefix}_1.rpt]
    set text [read $file]
    close $file
    set found [regexp -all -line {^violation type} $text]
    set victims 0
    foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
        # Split as text: as a list, the escapes on brackets would go
        foreach source [split [string trim $sources] " "] {
            if {![regexp {^net:(.*)$} $source -> name]} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ ""} $name]]
            }
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            if {[lsearch -exact $reroute $net] < 0} {
                lappend reroute $net
                incr victims
            }
        }
    }
    utl::info FLW 185 "trunk check: $found violations against the trunk's copies; $moved cell(s) moved from under it, $victims other net(s) in the violations, [llength $reroute] net(s) to route again"
    if {[llength $reroute] > 0} {
        foreach net $reroute {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -congestion_iterations 100
        detailed_route -output_drc $route_report -droute_end_iter $route_iterations -verbose 1
    } else {
        global_route -end_incremental -congestion_iterations 100
    }
    # The router leaves a special net's pins alone, and in trial B1 the trunk
    # pins kept access points that its new pin access of the moved cells no
    # longer held, so that the next session stopped on them (DRT-1011).
    # They are cleared, and a later route computes them again.
    foreach {net guides copy} $held {
        odb::dbSWire_destroy $copy
        $net clearSpecial
        give_guides_back $net $guides
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    # Checked once the copies are gone, since they cover the trunk cells'
    # own pins
    if {$moved > 0} {
        check_placement -verbose
    }
    return [list $found [expr {$moved + [llength $reroute]}]]
}
