# =============================================================================
# trunk_route.tcl
# Trunk nets routed alone, ahead of the others
# =============================================================================

# Sourced by grt.tcl, eco.tcl and spare.tcl. Routed together with the signal
# nets, the trunk loses the tracks of its layers where signal nets crowd its
# rows, and the routers take it round them or onto other layers. So where
# trunk_route_first names the trunk nets, they are routed alone at the end of
# global routing, globally and in detail, while the other nets are marked
# special, which both routers leave alone. The trunk's wires are then copied
# as special wiring, the trunk nets are marked special in turn, and the other
# nets are routed globally again, around those copies. The trunk nets then
# get back their own kind and guides, and their wires are marked fixed, so
# that the detailed router of this and the later stages keeps them.

# A net that one of trunk_route_first's patterns names, and not special
proc trunk_route_net {net} {
    global trunk_route_first
    if {[$net isSpecial]} {
        return 0
    }
    foreach pattern $trunk_route_first {
        if {[string match $pattern [$net getName]]} {
            return 1
        }
    }
    return 0
}

# The net's guides, taken off it and returned as a list to give back
proc set_guides_aside {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    return $guides
}

proc give_guides_back {net guides} {
    foreach entry $guides {
        lassign $entry layer via_layer x0 y0 x1 y1 congested term jumper
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsConnectedToTerm $term
        $guide setIsJumper $jumper
    }
}

# The net's wires as they stand, rewritten with every path fixed. The patch
# rectangles are read from the wire's own stream, in their order, since the
# decoder does not return them here.
proc fix_wire {net} {
    set wire [$net getWire]
    # Patch rectangles, which the decoder cannot return here, from the raw stream
    set rects {}
    set n [$wire length]
    for {set i 0} {$i < $n} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) == 14} {
            lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    set dec [odb::dbWireDecoder]
    $dec begin $wire
    set ops {}
    set rect_index 0
    while 1 {
        set op [$dec next]
        switch -- $op {
            0 { lappend ops [list path [$dec getLayer]] }
            1 { lappend ops [list junction [$dec getJunctionValue]] }
            2 { lappend ops [list short [$dec getJunctionValue] [$dec getLayer]] }
            3 { lappend ops [list vwire [$dec getJunctionValue] [$dec getLayer]] }
            4 { lappend ops [list point {*}[$dec getPoint]] }
            5 { lappend ops [list point_ext {*}[$dec getPoint_ext]] }
            6 { lappend ops [list via [$dec getVia]] }
            7 { lappend ops [list tech_via [$dec getTechVia]] }
            8 { lappend ops [list rect {*}[lindex $rects $rect_index]]; incr rect_index }
            9 { lappend ops [list iterm [$dec getITerm]] }
            10 { lappend ops [list bterm [$dec getBTerm]] }
            11 { lappend ops [list rule [$dec getRule]] }
            12 { break }
            default { error "[$net getName]: wire opcode $op" }
        }
    }
    if {$rect_index != [llength $rects]} {
        error "[$net getName]: $rect_index patch rectangles decoded, [llength $rects] in the stream"
    }
    set enc [odb::dbWireEncoder]
    $enc begin $wire
    for {set i 0} {$i < [llength $ops]} {incr i} {
        set entry [lindex $ops $i]
        set rule {}
        if {[lindex $entry 0] in {path junction short vwire} && [lindex $ops [expr {$i + 1}] 0] eq "rule"} {
            set rule [list [lindex $ops [expr {$i + 1}] 1]]
            incr i
        }
        switch -- [lindex $entry 0] {
            path      { $enc newPath [lindex $entry 1] FIXED {*}$rule }
            junction  { $enc newPath [lindex $entry 1] FIXED {*}$rule }
            short     { $enc newPathShort [lindex $entry 1] [lindex $entry 2] FIXED {*}$rule }
            vwire     { $enc newPathVirtualWire [lindex $entry 1] [lindex $entry 2] FIXED {*}$rule }
            point     { $enc addPoint [lindex $entry 1] [lindex $entry 2] }
            point_ext { $enc addPoint [lindex $entry 1] [lindex $entry 2] [lindex $entry 3] }
            via       { $enc addVia [lindex $entry 1] }
            tech_via  { $enc addTechVia [lindex $entry 1] }
            rect      { $enc addRect {*}[lrange $entry 1 4] }
            iterm     { $enc addITerm [lindex $entry 1] }
            bterm     { $enc addBTerm [lindex $entry 1] }
            rule      { error "[$net getName]: a rule without its path" }
        }
    }
    $enc end
}

# Whether the net's wires are fixed
proc wire_fixed {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    $decoder next
    return [expr {[$decoder getWireType] eq "FIXED"}]
}

# A special copy of the net's wires
proc copy_wires {net} {
    set copy [odb::dbSWire_create $net FIXED]
    set path_itr [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set step     [odb::dbWirePathShape]
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set point [$step cget -point]
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                odb::dbSBox_create $copy $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $copy [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    return $copy
}

proc route_trunk_first {} {
    global out route_iterations
    set block [ord::get_db_block]

    # The trunk alone
    set trunks {}
    set others {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[trunk_route_net $net]} {
            lappend trunks $net
        } else {
            $net clearGuides
            $net setSpecial
            lappend others $net
        }
    }
    utl::info FLW 101 "[llength $trunks] trunk net(s) routed ahead of [llength $others] other net(s)"
    set held_rules [hold_trunk_rules]
    global_route -congestion_iterations 100 -verbose
    steer_trunk_guides $held_rules
    foreach {net rule} $held_rules {
        $net setNonDefaultRule $rule
    }
    detailed_route -output_drc $out/grt_trunk_violations.rpt -droute_end_iter $route_iterations -verbose 1
    set violations 0
    if {[file exists $out/grt_trunk_violations.rpt]} {
        set report [open $out/grt_trunk_violations.rpt]
        set violations [regexp -all -line {^violation type} [read $report]]
        close $report
    }
    if {$violations > 0} {
        utl::error FLW 102 "$violations routing violations on the trunk nets routed alone"
    }

    # The other nets around the trunk's wires
    set held {}
    foreach net $trunks {
        if {[$net getWire] eq "NULL"} {
            utl::error FLW 103 "[$net getName] has no wire after its own route"
        }
        lappend held $net [set_guides_aside $net] [copy_wires $net]
        $net setSpecial
    }
    foreach net $others {
        $net clearSpecial
    }
    global_route -congestion_iterations 100 -congestion_report_file $out/grt_congestion_trunk.rpt -verbose
    foreach {net guides copy} $held {
        odb::dbSWire_destroy $copy
        $net clearSpecial
        give_guides_back $net $guides
        fix_wire $net
    }
}
