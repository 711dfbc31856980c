# =============================================================================
# xpi_top_clock.tcl
# Top clock trunk, spine, risers and register tap
# =============================================================================

# Sourced by cts.tcl once the tree of the top's own sinks is built from the
# port, with the partitions' clock pins taken off the port's net before it.

set db        [ord::get_db]
set die       [$block getDieArea]
set core      [$block getCoreArea]
set port_net  [[$block findBTerm $clock_port] getNet]
set top_roots [$port_net getITerms]

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

set part_bottom [$die yMax]
for {set index 0} {$index < $partition_count} {incr index} {
    set part_box($index) [[$block findInst u_part$index] getBBox]
    set part_bottom [expr {min($part_bottom, [$part_box($index) yMin])}]
}

# The spine runs along the band's top row, below the partitions
set spine_y [$core yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $part_bottom} {
        set spine_y [expr {max($spine_y, [$box yMin])}]
    }
}

# One riser up the channel west of each partition, the west margin for u_part0.
# The margin holds the core ring's TopMetal1 pair, so u_part0's riser takes
# the middle of the gap east of it. Centred on the margin it stood 2.2 um from
# the ring, short of the double spacing, and was routed on Metal5 instead.
set margin_west [$core xMin]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_metal1 && [$box xMax] < [$part_box(0) xMin]} {
                set margin_west [expr {max($margin_west, [$box xMax])}]
            }
        }
    }
}
for {set index 0} {$index < $partition_count} {incr index} {
    set west [expr {$index == 0 ? $margin_west : [$part_box([expr {$index - 1}]) xMax]}]
    set riser_x($index) [expr {($west + [$part_box($index) xMin]) / 2}]
}
set west_x [expr {($riser_x(0) + $riser_x(1)) / 2}]
set east_x [expr {($riser_x(2) + $riser_x(3)) / 2}]
set node_x [expr {($west_x + $east_x) / 2}]
set root_x [expr {([[[$block findBTerm $clock_port] getBBox] xMin] + [[[$block findBTerm $clock_port] getBBox] xMax]) / 2}]

# The top's own tree is tapped at the centroid of its roots
set tap_x 0
foreach iterm $top_roots {
    set tap_x [expr {$tap_x + [[[$iterm getInst] getBBox] xMin] / double([llength $top_roots])}]
}
set tap_x [expr {round($tap_x)}]

# -----------------------------------------------------------------------------
# Trunk cells
# -----------------------------------------------------------------------------

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc clock_cell {name master x y input output} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x - [$cell getWidth] / 2.0)}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

foreach iterm $top_roots {
    $iterm disconnect
}

set spine_net [clock_net clk_trunk_spine]
set node_net  [clock_net clk_trunk_node]
set west_net  [clock_net clk_trunk_west]
set east_net  [clock_net clk_trunk_east]
set pair_west [clock_net clk_trunk_pair_west]
set pair_east [clock_net clk_trunk_pair_east]
set top_net   [clock_net ${clock_port}_top]

# The root drives the spine and the top's own tree side by side. The root
# stands 12 um from u_part1's riser buffer, and the tap 40 um, so each takes
# rows of its own: on one rail the three loaded Metal1 to 75% of its limit.
# The tap stands three rows below the spine's row: four rows (15.12 um) made
# the spine's drop to its input a Metal4 run of over 15 um (run Y5), beyond
# what the trunk rule lets run off the trunk's layers and width.
set row_step [expr {round($row_height * $units)}]
set root_y [expr {$spine_y - 2 * $row_step}]
set tap_y  [expr {$spine_y - 3 * $row_step}]
set trunk_cells {}
set feed_net [clock_net clk_trunk_port]
lappend trunk_cells [clock_cell clk_trunk_root_buffer   $cts_root_buffer $root_x $root_y $feed_net  $spine_net]
lappend trunk_cells [clock_cell clk_trunk_node_buffer   $cts_root_buffer $node_x $spine_y $spine_net $node_net]
lappend trunk_cells [clock_cell clk_trunk_west_repeater $cts_root_buffer [expr {($node_x + $west_x) / 2}] $spine_y $node_net $west_net]
lappend trunk_cells [clock_cell clk_trunk_east_repeater $cts_root_buffer [expr {($node_x + $east_x) / 2}] $spine_y $node_net $east_net]
set west_cell [clock_cell clk_trunk_west_buffer $cts_root_buffer $west_x $spine_y $west_net $pair_west]
set east_cell [clock_cell clk_trunk_east_buffer $cts_root_buffer $east_x $spine_y $east_net $pair_east]
set tap_cell  [clock_cell clk_trunk_tap_buffer  $cts_root_buffer $tap_x  $tap_y $spine_net $top_net]
lappend trunk_cells $west_cell $east_cell $tap_cell

for {set index 0} {$index < $partition_count} {incr index} {
    set riser_net [clock_net clk_trunk_riser$index]
    set feed [expr {$index < 2 ? $pair_west : $pair_east}]
    lappend trunk_cells [clock_cell clk_trunk_riser_buffer$index $cts_root_buffer $riser_x($index) $spine_y $feed $riser_net]
    [[$block findInst u_part$index] findITerm $clock_port] connect $riser_net
}
foreach iterm $top_roots {
    $iterm connect $top_net
}

# The port's net ends at a buffer in the clock bay (xpi_top_floorplan.tcl),
# beside the pin, and the buffer drives the trunk down the channel to the
# root. Sign-off's sg13g2_buf_2 on the port (constraints/clock_driver.sdc)
# then drives some 55 um and one buffer input, not the run down the channel. The buffer stands on the bay's top row, as near the pin's track as
# the row allows, and is held there. It is left out of trunk_cells: the
# channel's supply pair covers the whole bay, and both of its nets meet
# TopMetal1 on the pin's track, which the pin's place keeps clear of the pair
# at the trunk rule.
set bay_row NULL
foreach row [$block getRows] {
    if {[string match CLOCK_BAY_* [$row getName]] &&
        ($bay_row eq "NULL" || [[$row getBBox] yMin] > [[$bay_row getBBox] yMin])} {
        set bay_row $row
    }
}
if {$bay_row eq "NULL"} {
    utl::error FLW 218 "no CLOCK_BAY row for the clock port buffer"
}
set bay_box [$bay_row getBBox]
set site_step [[$bay_row getSite] getWidth]
set port_width [[$db findMaster $cts_root_buffer] getWidth]
set port_left [expr {[$bay_box xMin] + round(($root_x - $port_width / 2.0 - [$bay_box xMin]) / double($site_step)) * $site_step}]
set port_left [expr {max([$bay_box xMin], min($port_left, [$bay_box xMax] - $port_width))}]
set port_cell [clock_cell clk_trunk_port_buffer $cts_root_buffer [expr {$port_left + $port_width / 2.0}] \
    [$bay_box yMin] $port_net $feed_net]
$port_cell setOrient [$bay_row getOrient]
$port_cell setLocation $port_left [$bay_box yMin]
$port_cell setPlacementStatus FIRM
utl::info FLW 219 [format "clock port buffer at x %.2f, y %.2f um, %.2f um below the pin" \
    [expr {$port_left / double($units)}] [expr {[$bay_box yMin] / double($units)}] \
    [expr {([[[$block findBTerm $clock_port] getBBox] yMin] - [$bay_box yMax]) / double($units)}]]
global_connect

set trunk_nets [list $port_net]
foreach net [$block getNets] {
    if {[string match clk_trunk_* [$net getName]]} {
        lappend trunk_nets $net
    }
}
utl::info FLW 130 [format "spine at y %.2f: root %.2f, node %.2f, pairs %.2f and %.2f, risers %s, tap %.2f" \
    [expr {$spine_y / double($units)}] [expr {$root_x / double($units)}] [expr {$node_x / double($units)}] \
    [expr {$west_x / double($units)}] [expr {$east_x / double($units)}] \
    [join [lmap index [lsort [array names riser_x]] {format %.2f [expr {$riser_x($index) / double($units)}]}] " "] \
    [expr {$tap_x / double($units)}]]

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------

# Metal2 to Metal4 are closed in the channels and margins beside the
# partitions, so that the risers climb on TopMetal1, the only vertical layer
# left. The partition's abstract leaves its own core margin unobstructed, and
# the router ran the risers up that strip on Metal4, so the closure reaches
# into each partition by a little more than the margin.
set tech [ord::get_db_tech]
set reach [expr {round(($core_margin_x + 1.0) * $units)}]
set gaps [list [list [$die xMin] [expr {[$part_box(0) xMin] + $reach}]]]
for {set index 1} {$index < $partition_count} {incr index} {
    lappend gaps [list [expr {[$part_box([expr {$index - 1}]) xMax] - $reach}] [expr {[$part_box($index) xMin] + $reach}]]
}
lappend gaps [list [expr {[$part_box([expr {$partition_count - 1}]) xMax] - $reach}] [$die xMax]]

# A gap that holds a stream bay or the clock bay is closed only up to the
# bay, so that its buffers reach their ports and the north strip.
set gap_tops {}
foreach gap $gaps {
    set top [$die yMax]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {([string match STREAM_BAY_* [$row getName]] || [string match CLOCK_BAY_* [$row getName]]) &&
            [$box xMin] < [lindex $gap 1] && [$box xMax] > [lindex $gap 0]} {
            set top [expr {min($top, [$box yMin])}]
        }
    }
    lappend gap_tops $top
}
foreach layer {Metal2 Metal3 Metal4} {
    foreach gap $gaps top $gap_tops {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [lindex $gap 0] $part_bottom [lindex $gap 1] $top
    }
}

# -----------------------------------------------------------------------------
# Register tap delay
# -----------------------------------------------------------------------------

# The middle of the top registers' arrivals is set to the middle of the
# partitions' window, which is the pin arrival plus the latency inside.
# Clock wires are estimated as Metal5 from here to the end of the stage,
# because the stock clock wire made the 3 mm spine about 0.2 ns slower at
# each corner than it routes on its double-width Metal5 and TopMetal1.
source $partition_views/xpi_part_latency_slow.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6} {
            utl::error FLW 131 "[get_full_name $pin] has no clock arrival"
        }
        lappend values $arrival
    }
    return [lsort -real $values]
}

set partition_pins [lmap index [lsort [array names part_box]] {get_pins u_part$index/$clock_port}]
set register_pins {}
foreach pin [get_pins -of_objects [all_registers -clock $clock_port] -filter "is_clock==1"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell ni [list $partition_master $table_sram]} {
        lappend register_pins $pin
    }
}

proc tap_offset {} {
    global partition_pins register_pins partition_latency
    estimate_parasitics -placement
    set pins [arrivals $partition_pins]
    set registers [arrivals $register_pins]
    set window [expr {([lindex $pins 0] + [lindex $pins end]) / 2 + ($partition_latency(min) + $partition_latency(max)) / 2}]
    return [expr {$window - ([lindex $registers 0] + [lindex $registers end]) / 2}]
}

# One delay cell ahead of each feed
proc add_delay {feeds name master} {
    set added {}
    foreach inst $feeds {
        set input [$inst findITerm A]
        set net [$input getNet]
        set next [clock_net $name[llength $added]_[$inst getName]]
        set box [$inst getBBox]
        lappend added [clock_cell ${name}_cell[llength $added]_[$inst getName] $master [$box xMin] [$box yMin] $net $next]
        $input disconnect
        $input connect $next
    }
    global_connect
    return $added
}

# A delay cell goes after the tap when the registers are early, and ahead of
# both pair buffers when they are late. Coarse cells come first, then fine
# ones, each only while it shortens the gap. The tree's balance runs this
# again once it has delayed the early leaves.
proc centre_top_registers {} {
    global tap_delay_cells tap_cell west_cell east_cell clock_port trunk_cells
    set offset [tap_offset]
    utl::info FLW 132 [format "top registers %.3f ns from the partitions' window before delay cells" $offset]
    set chain [llength [lsearch -all -glob [lmap inst $trunk_cells {$inst getName}] ${clock_port}_delay*]]
    set steps 0
    foreach master $tap_delay_cells {
        while {abs($offset) > 0} {
            set feeds [expr {$offset > 0 ? [list $tap_cell] : [list $west_cell $east_cell]}]
            set added [add_delay $feeds ${clock_port}_delay$chain $master]
            set shifted [tap_offset]
            if {abs($shifted) >= abs($offset)} {
                foreach inst $added {
                    set output [$inst findITerm X]
                    set input_net [[$inst findITerm A] getNet]
                    set output_net [$output getNet]
                    foreach iterm [$output_net getITerms] {
                        if {$iterm ne $output} {
                            $iterm disconnect
                            $iterm connect $input_net
                        }
                    }
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $output_net
                }
                break
            }
            lappend trunk_cells {*}$added
            set offset $shifted
            incr chain
            incr steps
        }
    }
    utl::info FLW 133 [format "top registers %.3f ns from the partitions' window after %d delay step(s)" $offset $steps]
}
centre_top_registers

# -----------------------------------------------------------------------------
# Trunk cells clear of the TopMetal1 stripes
# -----------------------------------------------------------------------------

# The band's TopMetal1 stripes stand in VSS and VDD pairs at the pitch of the
# spine's nodes, so every trunk cell would stand under a pair. A trunk net
# that meets such a cell from below, where the global router took it round a
# crowded stretch of the spine's row, then finds no TopMetal1 track for its
# rule beside the pin, and the detailed router climbs on a lower layer. Each
# trunk cell therefore stands where every TopMetal1 track over it keeps the
# rule clear of the stripes: it moves along its row by whole sites to the
# nearest such place that no fixed cell or blockage holds, and is held there.
proc stripe_bands {} {
    global trunk_guide_layer
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $trunk_guide_layer]
    set rule [[$block findNonDefaultRule trunk] getLayerRule $layer]
    set reach [expr {[$rule getWidth] / 2 + [$rule getSpacing]}]
    set bands {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} {
                    lappend bands [list [expr {[$box xMin] - $reach}] [$box yMin] \
                        [expr {[$box xMax] + $reach}] [$box yMax]]
                }
            }
        }
    }
    return $bands
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            return 1
        }
    }
    return 0
}

proc clear_trunk_columns {} {
    global trunk_cells units
    set block [ord::get_db_block]
    set bands [stripe_bands]
    set reach [expr {round(200.0 * $units)}]
    set moved 0
    foreach inst $trunk_cells {
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set width [expr {$x1 - $x0}]
        $inst setPlacementStatus FIRM
        if {![overlaps $x0 $y0 $x1 $y1 $bands]} continue
        set row {}
        foreach candidate [$block getRows] {
            set row_box [$candidate getBBox]
            if {[$row_box yMin] == $y0 && [$row_box xMin] <= $x0 && [$row_box xMax] >= $x1} {
                set row $candidate
                break
            }
        }
        if {$row eq ""} {
            utl::error FLW 137 "[$inst getName] stands in no row"
        }
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set held {}
        foreach other [$block getInsts] {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} continue
            if {[$other getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$other getMaster] isBlock] ||
                [lsearch -exact $trunk_cells $other] >= 0} {
                lappend held [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
            }
        }
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} continue
            set blockage_box [$blockage getBBox]
            lappend held [list [$blockage_box xMin] [$blockage_box yMin] [$blockage_box xMax] [$blockage_box yMax]]
        }
        set start [expr {[$row_box xMin] + round(double($x0 - [$row_box xMin]) / $site) * $site}]
        set found {}
        for {set step 0} {$step * $site <= $reach && $found eq ""} {incr step} {
            foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
                if {[overlaps $x $y0 [expr {$x + $width}] $y1 $bands]} continue
                if {[overlaps $x $y0 [expr {$x + $width}] $y1 $held]} continue
                set found $x
                break
            }
        }
        if {$found eq ""} {
            utl::error FLW 137 "[$inst getName]: no place clear of the TopMetal1 stripes within 200 um"
        }
        $inst setPlacementStatus PLACED
        $inst setLocation $found $y0
        $inst setPlacementStatus FIRM
        incr moved
        utl::info FLW 136 [format "%s moved from x %.2f to %.2f um, clear of the TopMetal1 stripes" \
            [$inst getName] [expr {$x0 / double($units)}] [expr {$found / double($units)}]]
    }
    return $moved
}

# -----------------------------------------------------------------------------
# Legalize
# -----------------------------------------------------------------------------

# The band's TopMetal1 stripes stop short of the partitions' edge, so the
# upper rail of the spine's row meets the grid only in the channels, 1,555 um
# apart. The tree builder's latency balance puts chains of delay buffers (its
# root buffer, sg13g2_buf_16) along the rows, and in runs Y5 and R7 a chain
# of 21 on the spine's row beside the trunk took that rail to 73 to 76% of its
# current limit. Each legalization here is therefore followed by a second one
# that keeps the tree's cells off that row: they move to the row below, the
# cells already on the row are held, and the row is closed by a placement
# blockage while the legalizer runs. The trunk's cells stay.
proc clock_tree_cell {inst} {
    global trunk_cells
    if {[lsearch -exact $trunk_cells $inst] >= 0 || [[$inst getMaster] isBlock]} {
        return 0
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    return [expr {[[$output getNet] getSigType] eq "CLOCK"}]
}

proc spine_row_cells {} {
    global spine_y
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getBBox] yMin] == $spine_y && [clock_tree_cell $inst]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc legalize_off_spine {} {
    global spine_y row_step
    set block [ord::get_db_block]
    detailed_placement
    if {[clear_trunk_columns] > 0} {
        detailed_placement
    }
    set moved [spine_row_cells]
    foreach inst $moved {
        $inst setLocation [[$inst getBBox] xMin] [expr {$spine_y - $row_step}]
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getBBox] yMin] == $spine_y} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    set core [$block getCoreArea]
    set blockage [odb::dbBlockage_create $block [$core xMin] $spine_y [$core xMax] [expr {$spine_y + $row_step}]]
    detailed_placement
    odb::dbBlockage_destroy $blockage
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set left [spine_row_cells]
    if {[llength $left] > 0} {
        utl::error FLW 135 "[llength $left] clock tree cell(s) on the spine's row after legalization: [lrange [lmap inst $left {$inst getName}] 0 9]"
    }
    utl::info FLW 134 "[llength $moved] clock tree cell(s) moved off the spine's row"
}

legalize_off_spine
