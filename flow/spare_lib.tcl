# =============================================================================
# spare_lib.tcl
# Spare groups: their cells, names and tie nets
# =============================================================================

# A placed cell is {master x y row_index width orient}, in database units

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
            if {[spare_tied $mterm]} {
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
            if {[spare_tied [$iterm getMTerm]]} {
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
    # Supply pins by hand, since global_connect passes over dont_touch cells;
    # then held from repair, as a dont_touch cell takes no connection
    foreach inst [concat $spares $ties] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                $iterm connect [spare_supply $type]
            }
        }
        $inst setDoNotTouch 1
    }
    return [list [llength $spares] [llength $ties]]
}

# The level's supply net of a kind, POWER or GROUND
proc spare_supply {type} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq $type && [$net isSpecial]} {
            return $net
        }
    }
    utl::error FLW 184 "no special $type net"
}

# Inputs of logic cells; an antenna diode's pin stays unconnected
proc spare_tied {mterm} {
    if {[[$mterm getMaster] getType] eq "CORE_ANTENNACELL"} {
        return 0
    }
    return [expr {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"}]
}

proc spare_by_place {a b} {
    set pa [$a getLocation]
    set pb [$b getLocation]
    if {[lindex $pa 1] != [lindex $pb 1]} {
        return [expr {[lindex $pa 1] - [lindex $pb 1]}]
    }
    return [expr {[lindex $pa 0] - [lindex $pb 0]}]
}
