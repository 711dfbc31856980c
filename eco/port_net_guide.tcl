# =============================================================================
# port_net_guide.tcl
# The top's clock port net routed afresh down its column (ECO stage of 1.5)
# =============================================================================

# Outside the build and CI. Release 1.5's ECO stage (flow/eco.tcl at commit
# f5e8bb7) ran this code in each round, after its incremental global route:
# the port's net lost its wires and was guided on TopMetal1 straight down
# its column to the gcell row of its lowest pin, and on Metal5 along that
# row, since the global router had ended it 15 um above the root buffer,
# whose input lay under a VSS stripe, and the detailed router had joined the
# two on Metal4 for 17.2 um (run T1). From version 1.6 the top's trunk nets,
# the port's net among them, are routed alone at the end of global routing
# and their wires are fixed (flow/trunk_route.tcl), so the ECO stage keeps
# them and no longer needs this. It expects the ECO stage's variables
# (block, units, level, rerouted, clock_port, trunk_guide_layer,
# clock_wire_layer, rule_track_free from flow/load.tcl).

set port_net [[$block findBTerm $clock_port] getNet]
if {$level eq "xpi_top" && ![wire_fixed $port_net]} {
    dict set rerouted [$port_net getName] $port_net
}

# Top only, where its wires are not fixed: the port's net is routed afresh,
# on TopMetal1 straight down its
# column to the gcell row of its lowest pin and on Metal5 along that row. In
# run T1 the global router ended it 15 um above the root buffer, whose input
# lies under a VSS stripe, and the router joined the two on Metal4 for
# 17.2 um. Each pin keeps every layer up to Metal5 in its own gcell, and
# Metal4 from there to the row.
proc gcell_span {edges value} {
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        if {$value >= $low && $value < $high} {
            return [list $low $high]
        }
    }
    utl::error FLW 160 "[expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] um lies outside the gcell grid"
}
if {$level eq "xpi_top" && [dict exists $rerouted [$port_net getName]]} {
    set tech       [ord::get_db_tech]
    set top_layer  [$tech findLayer $trunk_guide_layer]
    set link_layer [$tech findLayer $clock_wire_layer]
    set drop_layer [$tech findRoutingLayer [expr {[$link_layer getRoutingLevel] - 1}]]
    set die        [$block getDieArea]
    set columns    [concat [[$block getGCellGrid] getGridX] [$die xMax]]
    set rows       [concat [[$block getGCellGrid] getGridY] [$die yMax]]

    # Pin gcells and the row of the run
    set cells {}
    foreach iterm [$port_net getITerms] {
        set box [$iterm getBBox]
        lappend cells [concat [gcell_span $columns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                              [gcell_span $rows [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    lassign [lindex [lsort -integer -index 2 $cells] 0] - - run_y0 run_y1
    set box [[$block findBTerm $clock_port] getBBox]
    lassign [gcell_span $columns [expr {([$box xMin] + [$box xMax]) / 2}]] port_x0 port_x1
    set port_y1 [lindex [gcell_span $rows [expr {[$box yMax] - 1}]] 1]

    # A track for the rule in the port's column, clear of the supply stripes
    set obstacles {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire_box [$swire getWires] {
                if {![$wire_box isVia] && [$wire_box getTechLayer] eq $top_layer} {
                    lappend obstacles [list [$wire_box xMin] [$wire_box yMin] [$wire_box xMax] [$wire_box yMax]]
                }
            }
        }
    }
    set free 0
    foreach track [[$block findTrackGrid $top_layer] getGridX] {
        if {$track >= $port_x0 && $track < $port_x1 &&
            [rule_track_free $top_layer [$port_net getNonDefaultRule] $track $run_y0 $port_y1 $obstacles]} {
            set free 1
        }
    }
    if {!$free} {
        utl::error FLW 162 "$clock_port: no TopMetal1 track for the trunk rule in the port's column"
    }

    set spans [list [list $top_layer $port_x0 $run_y0 $port_x1 $port_y1 1]]
    set x0 $port_x0
    set x1 $port_x1
    foreach cell $cells {
        lassign $cell cell_x0 cell_x1 cell_y0 cell_y1
        for {set routing_level 1} {$routing_level <= [$link_layer getRoutingLevel]} {incr routing_level} {
            lappend spans [list [$tech findRoutingLayer $routing_level] $cell_x0 $cell_y0 $cell_x1 $cell_y1 1]
        }
        if {$cell_y0 != $run_y0} {
            lappend spans [list $drop_layer $cell_x0 $run_y0 $cell_x1 $cell_y1 0]
        }
        set x0 [expr {min($x0, $cell_x0)}]
        set x1 [expr {max($x1, $cell_x1)}]
    }
    lappend spans [list $link_layer $x0 $run_y0 $x1 $run_y1 0]
    foreach guide [$port_net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach span $spans {
        lassign $span layer guide_x0 guide_y0 guide_x1 guide_y1 term
        set guide_box [odb::Rect]
        $guide_box init $guide_x0 $guide_y0 $guide_x1 $guide_y1
        set guide [odb::dbGuide_create $port_net $layer $layer $guide_box 0]
        $guide setIsConnectedToTerm $term
    }
    utl::info FLW 161 [format "%s guided on %s down x %.2f-%.2f um to y %.2f um" $clock_port \
        [$top_layer getName] [expr {$port_x0 / double($units)}] [expr {$port_x1 / double($units)}] \
        [expr {$run_y0 / double($units)}]]
}
