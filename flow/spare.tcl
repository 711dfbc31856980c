# =============================================================================
# spare.tcl
# Spare cells for metal-only changes, inserted on the routed and repaired
# database
# =============================================================================

# The spares go into the fill of the routed layout: every other cell keeps
# its place, the clock tree and its routes are not touched, and only the tie
# nets of the spares are routed. The plan, the mix and the pitch are in the
# specification's section on spare cells.

source flow/load.tcl
source flow/extract.tcl
source flow/spare_lib.tcl
read_stage repaired slow
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
    -clock $clock_layer_bottom-$signal_layer_top

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::units)}]
}

# -----------------------------------------------------------------------------
# Own logic and whitespace
# -----------------------------------------------------------------------------

# The level's own standard cells, fill, antenna diodes and the blocks aside,
# each at its centre in um. Cells on rows that spare_exempt_rows names are
# left out and counted: no group fits there (specification, spare cells).
proc own_logic {} {
    global block spare_prefix spare_exempt_rows
    set exempt {}
    foreach row [$block getRows] {
        foreach pattern $spare_exempt_rows {
            if {[string match $pattern [$row getName]]} {
                set box [$row getBBox]
                lappend exempt [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set cells {}
    set left 0
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {![string match CORE* $type] || $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
        if {[string match $spare_prefix* [$inst getName]]} continue
        set box [$inst getBBox]
        set on_exempt 0
        foreach rect $exempt {
            lassign $rect x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                set on_exempt 1
                break
            }
        }
        if {$on_exempt} {
            incr left
            continue
        }
        lappend cells [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                           [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    utl::info FLW 178 "$left own cells on exempt rows left out of the pitch"
    return $cells
}

# Runs of abutting fill cells in each row, as free intervals
# {row_index x0 x1} in database units, with the fill instances of each row
set rows {}
set row_y {}
set row_orient {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    lappend rows $row
    lappend row_y [lindex $origin 1]
    lappend row_orient [$row getOrient]
}
set row_of_y {}
for {set i 0} {$i < [llength $row_y]} {incr i} {
    dict set row_of_y [lindex $row_y $i] $i
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]

array set fill_in_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $filler_cells} continue
    set box [$inst getBBox]
    if {![dict exists $row_of_y [$box yMin]]} {
        utl::error FLW 160 "fill [$inst getName] is on no row"
    }
    lappend fill_in_row([dict get $row_of_y [$box yMin]]) [list [$box xMin] [$box xMax] $inst]
}
set free {}
foreach index [lsort -integer [array names fill_in_row]] {
    set fills [lsort -integer -index 0 $fill_in_row($index)]
    set fill_in_row($index) $fills
    set start {}
    set end {}
    foreach fill $fills {
        lassign $fill x0 x1
        if {$start ne {} && $x0 == $end} {
            set end $x1
            continue
        }
        if {$start ne {}} {
            lappend free [list $index $start $end]
        }
        set start $x0
        set end $x1
    }
    if {$start ne {}} {
        lappend free [list $index $start $end]
    }
}
utl::info FLW 161 "[llength $free] runs of fill in [array size fill_in_row] rows"

# -----------------------------------------------------------------------------
# Placing one group
# -----------------------------------------------------------------------------

# Each cell of the group, widest first, takes the free site nearest to the
# target, in a window that widens until the cell fits. Returns the placed
# cells as {master x y row_index}.
proc place_group {masters tx ty} {
    global free site_width row_y
    set widths {}
    foreach name $masters {
        set master [$::db findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 162 "spare master $name not found"
        }
        lappend widths [list $name [$master getWidth]]
    }
    set placed {}
    foreach item [lsort -integer -decreasing -index 1 $widths] {
        lassign $item name width
        set best {}
        set window [expr {40 * $::units}]
        while {$best eq {} && $window < 2000 * $::units} {
            set best_cost {}
            for {set k 0} {$k < [llength $free]} {incr k} {
                lassign [lindex $free $k] index x0 x1
                set y [lindex $row_y $index]
                if {abs($y - $ty) > $window || $x1 < $tx - $window || $x0 > $tx + $window} continue
                if {$x1 - $x0 < $width} continue
                # Nearest site to the target within the run
                set x [expr {$tx - $width / 2}]
                set x [expr {min(max($x, $x0), $x1 - $width)}]
                set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
                set cost [expr {hypot($x + $width / 2 - $tx, $y - $ty)}]
                if {$best_cost eq {} || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $k $x]
                }
            }
            set window [expr {$window * 2}]
        }
        if {$best eq {}} {
            utl::error FLW 163 "no free run for $name near [um $tx] [um $ty]"
        }
        lassign $best k x
        lassign [lindex $free $k] index x0 x1
        set rest {}
        if {$x > $x0} {
            lappend rest [list $index $x0 $x]
        }
        if {$x + $width < $x1} {
            lappend rest [list $index [expr {$x + $width}] $x1]
        }
        set free [lreplace $free $k $k {*}$rest]
        lappend placed [list $name $x [lindex $row_y $index] $index $width [lindex $::row_orient $index]]
    }
    return $placed
}

# The group's centre and the distance of its furthest cell from it, in um
proc group_extent {placed} {
    set sx 0.0
    set sy 0.0
    foreach cell $placed {
        lassign $cell name x y index width
        set sx [expr {$sx + $x + $width / 2.0}]
        set sy [expr {$sy + $y + $::row_height / 2.0}]
    }
    set cx [expr {$sx / [llength $placed]}]
    set cy [expr {$sy / [llength $placed]}]
    set spread 0.0
    foreach cell $placed {
        lassign $cell name x y index width
        set spread [expr {max($spread, hypot($x + $width / 2.0 - $cx, $y + $::row_height / 2.0 - $cy))}]
    }
    return [list [um $cx] [um $cy] [um $spread]]
}

# -----------------------------------------------------------------------------
# Plan: the regions' groups, then groups until every own cell is covered
# -----------------------------------------------------------------------------

set logic [own_logic]
set bin [expr {double($spare_bin)}]
array set bin_count {}
foreach cell $logic {
    lassign $cell x y
    set key "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
    incr bin_count($key)
}
utl::info FLW 164 "[llength $logic] own cells in [array size bin_count] bins of $spare_bin um"

# A bin is covered by a group once every corner of the bin lies within the
# pitch of the outline of a cell of each kind in that group. The centre of
# each own cell in the bin, and so its outline, is then within the pitch of
# every kind.
array set covered {}
proc rect_distance {x y rect} {
    lassign $rect x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
    return [expr {hypot($dx, $dy)}]
}
proc cover {placed} {
    global bin spare_pitch covered bin_count row_height units
    # Outlines of each kind, in um
    set kinds {}
    set sx 0.0
    set sy 0.0
    foreach cell $placed {
        lassign $cell name x y index width
        set rect [list [expr {$x / double($units)}] [expr {$y / double($units)}] \
                      [expr {($x + $width) / double($units)}] [expr {($y + $row_height) / double($units)}]]
        dict lappend kinds $name $rect
        set sx [expr {$sx + [lindex $rect 0]}]
        set sy [expr {$sy + [lindex $rect 1]}]
    }
    set cx [expr {$sx / [llength $placed]}]
    set cy [expr {$sy / [llength $placed]}]
    set span [expr {int(ceil(($spare_pitch + 100.0) / $bin)) + 1}]
    set ci [expr {int($cx / $bin)}]
    set cj [expr {int($cy / $bin)}]
    set added 0
    for {set i [expr {$ci - $span}]} {$i <= $ci + $span} {incr i} {
        for {set j [expr {$cj - $span}]} {$j <= $cj + $span} {incr j} {
            if {![info exists bin_count($i,$j)] || [info exists covered($i,$j)]} continue
            set inside 1
            dict for {name rects} $kinds {
                foreach {x y} [list [expr {$i * $bin}] [expr {$j * $bin}] [expr {($i + 1) * $bin}] [expr {$j * $bin}] \
                                   [expr {$i * $bin}] [expr {($j + 1) * $bin}] [expr {($i + 1) * $bin}] [expr {($j + 1) * $bin}]] {
                    set near 0
                    foreach rect $rects {
                        if {[rect_distance $x $y $rect] <= $spare_pitch} {
                            set near 1
                            break
                        }
                    }
                    if {!$near} {
                        set inside 0
                        break
                    }
                }
                if {!$inside} break
            }
            if {$inside} {
                set covered($i,$j) 1
                incr added $bin_count($i,$j)
            }
        }
    }
    return $added
}

array set unreachable {}
set groups {}
set next_id 0
proc add_group {kind recipe tx ty} {
    global groups next_id
    set placed [place_group [spare_masters $recipe] [expr {round($tx * $::units)}] [expr {round($ty * $::units)}]]
    lassign [group_extent $placed] cx cy spread
    set added [cover $placed]
    lappend groups [list $next_id $kind $placed]
    utl::info FLW 165 [format "group %d (%s): %d cells at %.1f %.1f, spread %.1f um, %d own cells newly covered" \
        $next_id $kind [llength $placed] $cx $cy $spread $added]
    incr next_id
    return $added
}

# Regions that a planned change needs more of: a group of the region's
# recipe at the centre of the instances whose names start with the pattern
foreach {pattern recipe} $spare_regions {
    set sx 0.0
    set sy 0.0
    set count 0
    set pins [expr {[string first / $pattern] >= 0 ? [lindex [split $pattern /] 1] : ""}]
    set cells [lindex [split $pattern /] 0]
    foreach inst [$block getInsts] {
        if {![string match $cells [$inst getName]]} continue
        set boxes {}
        if {$pins eq ""} {
            lappend boxes [$inst getBBox]
        } else {
            foreach iterm [$inst getITerms] {
                if {[string match $pins [[$iterm getMTerm] getName]]} {
                    lappend boxes [$iterm getBBox]
                }
            }
        }
        foreach box $boxes {
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 166 "spare region $pattern matches no instance"
    }
    add_group $recipe $spare_recipe($recipe) [um [expr {$sx / $count}]] [um [expr {$sy / $count}]]
}

# Standard groups, each at the bin whose reach holds the most uncovered
# cells, until none is left
set half_diagonal [expr {$bin / sqrt(2.0)}]
set plan_reach [expr {$spare_pitch - $spare_plan_spread - $half_diagonal}]
set plan_span [expr {int(ceil($plan_reach / $bin)) + 1}]
set offsets {}
for {set i -$plan_span} {$i <= $plan_span} {incr i} {
    for {set j -$plan_span} {$j <= $plan_span} {incr j} {
        if {hypot($i * $bin, $j * $bin) <= $plan_reach} {
            lappend offsets $i $j
        }
    }
}
while {1} {
    set best {}
    set best_gain 0
    foreach key [array names bin_count] {
        if {[info exists covered($key)] || [info exists unreachable($key)]} continue
        lassign [split $key ,] ci cj
        set gain 0
        foreach {i j} $offsets {
            set other "[expr {$ci + $i}],[expr {$cj + $j}]"
            if {[info exists bin_count($other)] && ![info exists covered($other)]} {
                incr gain $bin_count($other)
            }
        }
        if {$gain > $best_gain || ($gain == $best_gain && $gain > 0 && $key < $best)} {
            set best_gain $gain
            set best $key
        }
    }
    if {$best_gain == 0} break
    lassign [split $best ,] ci cj
    set free_before $free
    set added [add_group standard $spare_recipe(standard) [expr {($ci + 0.5) * $bin}] [expr {($cj + 0.5) * $bin}]]
    if {![info exists covered($best)]} {
        # The whitespace near this bin can't hold a group within the pitch:
        # the group is taken back and the bin is left for the report
        set free $free_before
        set groups [lrange $groups 0 end-1]
        set unreachable($best) 1
        if {$added > 0} {
            utl::warn FLW 172 "group at bin $best covered $added cells but not its own bin; taken back"
        }
        incr next_id -1
        array unset covered
        foreach group $groups {
            cover [lindex $group 2]
        }
        continue
    }
    if {[llength $groups] > $spare_group_limit} {
        utl::error FLW 167 "more than $spare_group_limit spare groups"
    }
}
set uncovered {}
foreach key [lsort [array names bin_count]] {
    if {![info exists covered($key)]} {
        lassign [split $key ,] i j
        lappend uncovered [format "%.0f,%.0f (%d cells)" [expr {$i * $bin}] [expr {$j * $bin}] $bin_count($key)]
    }
}
if {[info exists ::env(SPARE_PLAN_ONLY)]} {
    utl::info FLW 173 "plan only: [llength $groups] groups, [llength $uncovered] bins uncovered: [join $uncovered {; }]"
    exit 0
}
if {[llength $uncovered] > 0} {
    utl::error FLW 168 "[llength $uncovered] bins of own cells beyond the pitch of every group, at: [join $uncovered {; }]"
}

# -----------------------------------------------------------------------------
# Insertion
# -----------------------------------------------------------------------------

# Trunk rules held from the incremental global route, as in the ECO
set held_rules [hold_trunk_rules]
global_route -start_incremental

# Fill that a spare overlaps is removed; filler placement closes the gaps
proc remove_fill {index x0 x1} {
    global fill_in_row
    set kept {}
    foreach fill $fill_in_row($index) {
        lassign $fill a b inst
        if {$b > $x0 && $a < $x1} {
            odb::dbInst_destroy $inst
        } else {
            lappend kept $fill
        }
    }
    set fill_in_row($index) $kept
}

set spare_count 0
set tie_count 0
foreach group $groups {
    lassign $group id kind placed
    foreach cell $placed {
        lassign $cell name x y index width
        remove_fill $index $x [expr {$x + $width}]
    }
    lassign [spare_create $id $placed PLACED] spares ties
    incr spare_count $spares
    incr tie_count $ties
}
utl::info FLW 169 "$spare_count spare cells and $tie_count tie cells in [llength $groups] groups"

# -----------------------------------------------------------------------------
# Route the tie nets and fill again
# -----------------------------------------------------------------------------

# The clock trunks are routed afresh, unless their wires are fixed
# (trunk_route.tcl): left alone, the detailed router kept the partition's
# trunk wire but dropped its segment into the clk_smp port, which took the
# port's capacitance in the partition's timing model from 0.058 to 0.017 pF
# (run X2)
source flow/trunk_route.tcl
set rerouted 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![wire_fixed $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
utl::info FLW 183 "$rerouted trunk nets rerouted"

global_connect
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $out/spare_congestion.rpt
steer_trunk_guides $held_rules
foreach {net rule} $held_rules {
    $net setNonDefaultRule $rule
}
# New fill takes a prefix of its own, so that sign-off's frozen check can
# name it
filler_placement -prefix $spare_fill_prefix $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $out/spare_violations.rpt -droute_end_iter $route_iterations -verbose 1

for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file $out/spare_antennas_$round.rpt]
    utl::info FLW 170 "round $round: $antennas antenna violations"
    if {$antennas == 0} break
    remove_fillers
    repair_antennas_on_held_nets $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    filler_placement -prefix $spare_fill_prefix $filler_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $out/spare_violations.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $out/spare_antennas.rpt

set violations 0
if {[file exists $out/spare_violations.rpt]} {
    set report [open $out/spare_violations.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
utl::info FLW 171 "$violations routing violations"

# -----------------------------------------------------------------------------
# Final views and extraction
# -----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
report_design_area
write_db  $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [list {*}$filler_cells] $out/final.v
write_corner_spefs final
