# =============================================================================
# load.tcl
# Shared reading and checking for OpenROAD stages
# =============================================================================

set level $::env(LEVEL)
set out   build/$level
source flow/settings_common.tcl
source flow/settings_$level.tcl
set_thread_count $thread_count

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The top reads the partition as an abstract with a timing model per corner.
# Several roles give one corner each in the session.
proc read_views {roles} {
    global tech_lef cell_lef sram_lefs liberty level partition_views
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    if {$level eq "xpi_top"} {
        read_lef $partition_views/xpi_part.lef
    }
    if {[llength $roles] > 1} {
        define_corners {*}$roles
    }
    foreach role $roles {
        set corner [expr {[llength $roles] > 1 ? [list -corner $role] : {}}]
        foreach lib $liberty($role) {
            read_liberty {*}$corner $lib
        }
        if {$level eq "xpi_top"} {
            read_liberty {*}$corner $partition_views/xpi_part_$role.lib
        }
    }
}

proc read_stage {stage roles} {
    global out
    read_views $roles
    read_db $out/$stage.odb
}

# -----------------------------------------------------------------------------
# Strict constraint reading
# -----------------------------------------------------------------------------

# Any STA warning while the SDC is read means a command matched nothing or was
# ignored, so it stops the stage.
proc read_constraints {role {mode func}} {
    global level
    set ::env(SIGNOFF_ROLE) $role
    utl::teeStringBegin
    set failed [catch {read_sdc constraints/$level/$mode.sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "constraints/$level/$mode.sdc: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings] > 0} {
        utl::error FLW 2 "constraints/$level/$mode.sdc: [llength $warnings] warning(s), first: [lindex $warnings 0]"
    }
}

proc check_constrained {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -verbose
    set log [utl::teeStringEnd]
    if {[regexp -nocase {unconstrained} $log]} {
        utl::error FLW 3 "unconstrained endpoints found"
    }
}

# -----------------------------------------------------------------------------
# Macro legality
# -----------------------------------------------------------------------------

proc check_macros {} {
    global site_width row_height
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set errors 0
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {![$inst isFixed]} {
            utl::warn FLW 10 "$name is not fixed"
            incr errors
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::warn FLW 11 "$name lies outside the core"
            incr errors
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            utl::warn FLW 12 "$name is off the manufacturing grid"
            incr errors
        }
        set site_x [expr {round($site_width * $units)}]
        set site_y [expr {round($row_height * $units)}]
        if {([$box xMin] - [$core xMin]) % $site_x || ([$box yMin] - [$core yMin]) % $site_y} {
            utl::warn FLW 13 "$name is off the site grid"
            incr errors
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                utl::warn FLW 14 "[$first getName] overlaps [$second getName]"
                incr errors
            }
        }
    }
    if {$errors > 0} {
        utl::error FLW 15 "$errors illegal macro placement(s)"
    }
    utl::info FLW 16 "[llength $macros] macros legal"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

proc check_supplies {} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            utl::error FLW 20 "supply $net: $message"
        }
    }
    set block [ord::get_db_block]
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                utl::warn FLW 21 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                incr floating
            }
        }
    }
    if {$floating > 0} {
        utl::error FLW 22 "$floating supply pin(s) unconnected"
    }
}

# -----------------------------------------------------------------------------
# Parasitic estimates
# -----------------------------------------------------------------------------

# Per-micron values correlated against extraction on this kit. Metal1 is
# given a tiny positive capacitance because its fitted value was negative.
proc set_parasitic_estimates {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_layer_rc -via Via1    -resistance 2.0E-3
    set_layer_rc -via Via2    -resistance 2.0E-3
    set_layer_rc -via Via3    -resistance 2.0E-3
    set_layer_rc -via Via4    -resistance 2.0E-3
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_layer_rc -via TopVia2 -resistance 0.22E-3
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# -----------------------------------------------------------------------------
# Antenna repair on held nets
# -----------------------------------------------------------------------------

# The top holds each stream port's net and its bay buffer's output net with
# dont_touch, so that no repair buffers them. The antenna repair stops with
# ODB-0373 where it wants a diode on such a net (seen at the top in run W11),
# so the hold is lifted for the repair alone. A diode adds no buffer or
# stage to the net, and the hold is set again on the same nets afterwards.
proc repair_antennas_on_held_nets {args} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    set status [catch {repair_antennas {*}$args} result options]
    foreach net $held {
        $net setDoNotTouch 1
    }
    if {[llength $held] > 0} {
        utl::info FLW 84 "[llength $held] held net(s) open to antenna repair"
    }
    return -options $options $result
}

# -----------------------------------------------------------------------------
# Trunk rules held from the global router
# -----------------------------------------------------------------------------

# At the top the global router can't keep the trunk rule in the channels
# (GRT-0273), and an incremental route later stopped on congestion
# (GRT-0232). The rule of each net that climbs a channel, to the port, to a
# partition's pin or to a cell above the partitions' foot (the clock port
# buffer), is taken off and returned as net and rule pairs, to be set again
# ahead of detailed routing.
proc hold_trunk_rules {} {
    global trunk_rule_detailed_only partition_master
    set held {}
    if {![info exists trunk_rule_detailed_only] || !$trunk_rule_detailed_only} {
        return $held
    }
    set foot {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            set low [[$inst getBBox] yMin]
            set foot [expr {$foot eq "" ? $low : min($foot, $low)}]
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        set climbs [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $partition_master ||
                ($foot ne "" && [[$inst getBBox] yMin] >= $foot)} {
                set climbs 1
            }
        }
        if {$rule ne "NULL" && $climbs} {
            lappend held $net $rule
            $net setNonDefaultRule NULL
        }
    }
    return $held
}

# -----------------------------------------------------------------------------
# Trunk guides
# -----------------------------------------------------------------------------

# Held from its rule, a riser is routed globally at single width, and the
# global router put u_part0's upright guide in the die's first gcell column,
# west of the margin's supply pair, where the double-width rule leaves no
# TopMetal1 track; the detailed router then ran it on Metal5 (runs W4, W5).
# An upright guide of a net that matches trunk_guide_pattern, in a column
# with no track that keeps the net's held rule clear of the supply straps and
# the blocks, moves to the nearest column to its driver that has one, and the
# guides that meet it are stretched to match. Called with the held pairs of
# net and rule, before the rules are set again.
proc rule_track_free {layer rule x y0 y1 obstacles} {
    set width [$layer getWidth]
    set spacing [$layer getSpacing]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
        set width [$layer_rule getWidth]
        set spacing [$layer_rule getSpacing]
    }
    set left [expr {$x - $width / 2 - $spacing}]
    set right [expr {$x + $width / 2 + $spacing}]
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= $y0 || $by0 >= $y1} continue
        if {$bx1 > $left && $bx0 < $right} {
            return 0
        }
    }
    return 1
}

proc steer_trunk_guides {held} {
    global trunk_guide_pattern trunk_guide_layer trunk_lift_pattern trunk_lift_height
    if {![info exists trunk_guide_pattern]} {
        return
    }
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $trunk_guide_layer]
    set columns [[$block getGCellGrid] getGridX]
    set tracks [[$block findTrackGrid $layer] getGridX]

    # Supply straps on the layer, and the blocks, whose abstracts close it
    set obstacles {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} {
                    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    foreach {net rule} $held {
        if {![string match $trunk_guide_pattern [$net getName]]} continue
        set upright {}
        foreach guide [$net getGuides] {
            if {[$guide getLayer] eq $layer} {
                lappend upright $guide
            }
        }
        if {[llength $upright] != 1} {
            utl::error FLW 151 "[$net getName] has [llength $upright] $trunk_guide_layer guides, not one"
        }
        set r [[lindex $upright 0] getBox]
        set a [$r xMin]
        set b [$r xMax]
        set y0 [$r yMin]
        set y1 [$r yMax]

        # Columns that hold a track for the rule, the guide's own first
        set free {}
        foreach c [lrange $columns 0 end-1] d [lrange $columns 1 end] {
            foreach t $tracks {
                if {$t >= $c && $t < $d && [rule_track_free $layer $rule $t $y0 $y1 $obstacles]} {
                    lappend free [list $c $d]
                    break
                }
            }
        }
        if {[lsearch -exact $free [list $a $b]] >= 0} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength $free] == 0} {
            utl::error FLW 150 "[$net getName]: no column with a $trunk_guide_layer track for its rule"
        }
        set box [[$driver getInst] getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set best {}
        foreach column $free {
            set distance [expr {abs(([lindex $column 0] + [lindex $column 1]) / 2 - $centre)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance {*}$column]
            }
        }
        lassign $best - c d

        set width [expr {$b - $a}]
        set kept {}
        foreach guide [$net getGuides] {
            set r [$guide getBox]
            set x0 [$r xMin]
            set x1 [$r xMax]
            if {$x0 == $a && $x1 == $b} {
                set x0 $c
                set x1 $d
            } elseif {$x0 == $a} {
                set x0 [expr {min($c, $x1 - $width)}]
                set x1 [expr {max($d, $x1)}]
            } elseif {$x1 == $b} {
                set x1 [expr {max($d, $x0 + $width)}]
                set x0 [expr {min($c, $x0)}]
            }
            lappend kept [list [$guide getLayer] [$guide getViaLayer] $x0 [$r yMin] $x1 [$r yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
            odb::dbGuide_destroy $guide
        }
        foreach entry $kept {
            lassign $entry guide_layer via_layer x0 gy0 x1 gy1 congested term jumper
            set r [odb::Rect]
            $r init $x0 $gy0 $x1 $gy1
            set guide [odb::dbGuide_create $net $guide_layer $via_layer $r $congested]
            $guide setIsConnectedToTerm $term
            $guide setIsJumper $jumper
        }
        utl::info FLW 152 [format "%s: %s guide moved from x %.2f-%.2f to %.2f-%.2f um" [$net getName] \
            $trunk_guide_layer [expr {$a / double($units)}] [expr {$b / double($units)}] \
            [expr {$c / double($units)}] [expr {$d / double($units)}]]
    }

    # An upright guide of a trunk net, taller than the trunk check's
    # allowance, stands on the trunk layer in a column with a track for the
    # net's rule. A guide on a lower layer is put on the trunk layer. A guide
    # whose column has no such track moves to the nearest column that has
    # one over the same rows, and the net's guides that end in the rows it
    # spans are stretched to the new column, or copied there where their
    # layer is upright, so that the route still meets its pins in the old
    # column.
    if {![info exists trunk_lift_pattern]} {
        return
    }
    foreach {net rule} $held {
        set held_rule([$net getName]) $rule
    }
    set limit [expr {round($trunk_lift_height * $units)}]
    foreach net [$block getNets] {
        if {![string match $trunk_lift_pattern [$net getName]]} continue
        set rule [expr {[info exists held_rule([$net getName])] ? $held_rule([$net getName]) : [$net getNonDefaultRule]}]
        if {$rule eq "NULL"} continue
        # Each change destroys guides, so the net's guides are read afresh
        # until none is off its column or layer
        while 1 {
            set found {}
            foreach guide [$net getGuides] {
                set guide_layer [$guide getLayer]
                if {[$guide_layer getDirection] ne "VERTICAL"} continue
                if {[$guide_layer getRoutingLevel] > [$layer getRoutingLevel]} continue
                set r [$guide getBox]
                if {[$r yMax] - [$r yMin] <= $limit} continue
                set free 0
                foreach t $tracks {
                    if {$t >= [$r xMin] && $t < [$r xMax] &&
                        [rule_track_free $layer $rule $t [$r yMin] [$r yMax] $obstacles]} {
                        set free 1
                        break
                    }
                }
                if {!$free || $guide_layer ne $layer} {
                    set found [list $guide $free]
                    break
                }
            }
            if {$found eq ""} break
            lassign $found guide free
            set guide_layer [$guide getLayer]
            set r [$guide getBox]
            set a [$r xMin]
            set b [$r xMax]
            set y0 [$r yMin]
            set y1 [$r yMax]
            set congested [$guide isCongested]
            if {$free} {
                odb::dbGuide_destroy $guide
                set box [odb::Rect]
                $box init $a $y0 $b $y1
                odb::dbGuide_create $net $layer $layer $box $congested
                utl::info FLW 154 [format "%s: %s guide at x %.2f, y %.2f-%.2f um put on %s" [$net getName] \
                    [$guide_layer getName] [expr {$a / double($units)}] [expr {$y0 / double($units)}] \
                    [expr {$y1 / double($units)}] $trunk_guide_layer]
                continue
            }

            # Nearest column with a track for the rule over the same rows
            set best {}
            foreach c [lrange $columns 0 end-1] d [lrange $columns 1 end] {
                set distance [expr {abs($c - $a)}]
                if {$best ne "" && $distance >= [lindex $best 0]} continue
                foreach t $tracks {
                    if {$t >= $c && $t < $d && [rule_track_free $layer $rule $t $y0 $y1 $obstacles]} {
                        set best [list $distance $c $d]
                        break
                    }
                }
            }
            if {$best eq ""} {
                utl::error FLW 153 [format "%s: no %s column with a track for its rule over y %.2f-%.2f um" \
                    [$net getName] $trunk_guide_layer [expr {$y0 / double($units)}] [expr {$y1 / double($units)}]]
            }
            lassign $best - c d
            odb::dbGuide_destroy $guide
            set meeting {}
            foreach other [$net getGuides] {
                set o [$other getBox]
                if {[$o xMax] <= $a || [$o xMin] >= $b || [$o yMin] < $y0 || [$o yMax] > $y1} continue
                lappend meeting $other
            }
            foreach other $meeting {
                set o [$other getBox]
                set other_layer [$other getLayer]
                set via_layer [$other getViaLayer]
                set other_congested [$other isCongested]
                set oy0 [$o yMin]
                set oy1 [$o yMax]
                if {[$other_layer getDirection] eq "VERTICAL"} {
                    # A taller upright guide is judged on its own
                    if {$oy1 - $oy0 > $limit} continue
                    set x0 $c
                    set x1 $d
                } else {
                    set x0 [expr {min([$o xMin], $c)}]
                    set x1 [expr {max([$o xMax], $d)}]
                    odb::dbGuide_destroy $other
                }
                set box [odb::Rect]
                $box init $x0 $oy0 $x1 $oy1
                odb::dbGuide_create $net $other_layer $via_layer $box $other_congested
            }
            set box [odb::Rect]
            $box init $c $y0 $d $y1
            odb::dbGuide_create $net $layer $layer $box $congested
            utl::info FLW 157 [format "%s: %s guide at x %.2f, y %.2f-%.2f um moved to %s at x %.2f" \
                [$net getName] [$guide_layer getName] [expr {$a / double($units)}] [expr {$y0 / double($units)}] \
                [expr {$y1 / double($units)}] $trunk_guide_layer [expr {$c / double($units)}]]
        }
    }
}
