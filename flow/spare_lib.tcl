# =============================================================================
# spare_lib.tcl
# Spare groups: their cells, names and tie nets
# =============================================================================

# Shared by the placement stage, which puts the groups that the routed
# layout would have no room for, and by the spare stage on the routed
# database. A placed cell is {master x y row_index width orient}, in
# database units.

# The masters of a recipe, with one tie cell for each spare_tie_fanout inputs
proc spare_masters {recipe} {
    global spare_tie spare_tie_fanout
    set db [ord::get_db]
    set masters {}
    set inputs 0
    foreach {name count} $recipe {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 162 "spare master $name not found"
        }
        set pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                incr pins
            }
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend masters $name
            incr inputs $pins
        }
    }
    set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set i 0} {$i < $ties} {incr i} {
        lappend masters [lindex $spare_tie 0]
    }
    return $masters
}

# Creates the group's cells with their names, dont_touch, and its tie nets:
# each input of a spare, in order of the cells' places, goes to a tie cell
# of the group, spare_tie_fanout to a tie. Outputs stay unconnected.
proc spare_create {id placed status} {
    global spare_prefix spare_tie spare_tie_fanout
    set block [ord::get_db_block]
    set db [ord::get_db]
    set ties {}
    set spares {}
    set serial [dict create]
    foreach cell $placed {
        lassign $cell name x y index width orient
        if {$name eq [lindex $spare_tie 0]} {
            set inst_name [format "%sg%d_tie_%d" $spare_prefix $id [llength $ties]]
        } else {
            dict incr serial $name
            set inst_name [format "%sg%d_%s_%d" $spare_prefix $id [string map {sg13g2_ {}} $name] \
                [expr {[dict get $serial $name] - 1}]]
        }
        set inst [odb::dbInst_create $block [$db findMaster $name] $inst_name]
        if {$inst eq "NULL"} {
            utl::error FLW 174 "spare $inst_name could not be created"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        if {$name eq [lindex $spare_tie 0]} {
            lappend ties $inst
        } else {
            lappend spares $inst
        }
    }
    set inputs {}
    foreach inst [lsort -command spare_by_place $spares] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            }
        }
    }
    if {[llength $inputs] > [llength $ties] * $spare_tie_fanout} {
        utl::error FLW 175 "group $id: [llength $inputs] inputs for [llength $ties] tie cells"
    }
    for {set k 0} {$k < [llength $ties]} {incr k} {
        set net [odb::dbNet_create $block [format "%sg%d_tie_net_%d" $spare_prefix $id $k]]
        [[lindex $ties $k] findITerm [lindex $spare_tie 1]] connect $net
        foreach iterm [lrange $inputs [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
    }
    # Held from repair once connected: a dont_touch cell takes no connection
    foreach inst [concat $spares $ties] {
        $inst setDoNotTouch 1
    }
    return [list [llength $spares] [llength $ties]]
}

proc spare_by_place {a b} {
    set pa [$a getLocation]
    set pb [$b getLocation]
    if {[lindex $pa 1] != [lindex $pb 1]} {
        return [expr {[lindex $pa 1] - [lindex $pb 1]}]
    }
    return [expr {[lindex $pa 0] - [lindex $pb 0]}]
}

# -----------------------------------------------------------------------------
# Groups placed ahead of detailed placement
# -----------------------------------------------------------------------------

# Each region {name {x0 y0 x1 y1} recipe}, in um, gets one group, packed
# widest cell first into the rows inside the region, from the row nearest
# its centre outwards. The cells are FIRM, and detailed placement moves
# the logic off their sites. Hard placement blockages are kept clear.
proc spare_insert_early {regions} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIXED LOCKED FIRM}} {
            set box [$inst getBBox]
            lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set id 0
    foreach {name rect recipe} $regions {
        lassign [lmap v $rect {expr {round($v * $units)}}] x0 y0 x1 y1
        set cy [expr {($y0 + $y1) / 2}]
        # Free intervals of each row inside the region
        set free {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
            set a [expr {max([$box xMin], $x0)}]
            set b [expr {min([$box xMax], $x1)}]
            if {$b <= $a} continue
            set site [[$row getSite] getWidth]
            set a [expr {[$box xMin] + (($a - [$box xMin] + $site - 1) / $site) * $site}]
            set intervals [list [list $a $b]]
            foreach obstacle $hard {
                lassign $obstacle ox0 oy0 ox1 oy1
                if {$oy1 <= [$box yMin] || $oy0 >= [$box yMax]} continue
                set cut {}
                foreach interval $intervals {
                    lassign $interval ia ib
                    if {$ox1 <= $ia || $ox0 >= $ib} {
                        lappend cut $interval
                        continue
                    }
                    if {$ox0 > $ia} {
                        lappend cut [list $ia $ox0]
                    }
                    if {$ox1 < $ib} {
                        set start [expr {[$box xMin] + (($ox1 - [$box xMin] + $site - 1) / $site) * $site}]
                        lappend cut [list $start $ib]
                    }
                }
                set intervals $cut
            }
            foreach interval $intervals {
                lappend free [list [expr {abs([$box yMin] + [$box yMax] - 2 * $cy)}] [$box yMin] [$row getOrient] {*}$interval]
            }
        }
        set free [lsort -integer -index 0 $free]
        set placed {}
        set masters {}
        foreach master [spare_masters $::spare_recipe($recipe)] {
            lappend masters [list $master [[$db findMaster $master] getWidth]]
        }
        foreach item [lsort -integer -decreasing -index 1 $masters] {
            lassign $item master width
            set done 0
            for {set k 0} {$k < [llength $free]} {incr k} {
                lassign [lindex $free $k] distance y orient a b
                if {$b - $a < $width} continue
                lappend placed [list $master $a $y -1 $width $orient]
                lset free $k 3 [expr {$a + $width}]
                set done 1
                break
            }
            if {!$done} {
                utl::error FLW 176 "spare region $name has no room for $master"
            }
        }
        lassign [spare_create $id $placed FIRM] spares ties
        utl::info FLW 177 "spare region $name: group $id of $spares spare and $ties tie cells, fixed ahead of detailed placement"
        incr id
    }
    return $id
}
