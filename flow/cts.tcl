# =============================================================================
# cts.tcl
# Clock tree, clock trunk and timing repair
# =============================================================================

# Shift comes first. In shift, test_mode bypasses the reset synchronizer and
# rst_smp_n reaches the flops with a removal check that the functional
# constraints declare false, and a session cannot drop an exception once read.
# Reading the functional constraints afterwards replaces every shift value.
source flow/load.tcl
read_stage place $repair_corners
read_constraints slow shift
set_parasitic_estimates
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
    -clock $clock_layer_bottom-$signal_layer_top
set_dont_use $dont_use_cells
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# At the top the tree is built for the top's own sinks alone. The partitions
# hang on the trunk and spine built after it.
if {$level eq "xpi_top"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            [$inst findITerm $clock_port] disconnect
        }
    }
}

# A clock gate drives every register of its enable, and at the top such a
# group can span 1.7 mm of the band, so its gated tree is the deepest and
# latest of all and its leaf nets miss the clock slew limit. A gate whose
# registers spread wider than the limit is cloned, one copy for each group
# that fits, at the group's centre. The copies share their inputs.
proc split_by_span {iterms limit} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
        lappend ys [list [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set xs [lsort -integer -index 0 $xs]
    set ys [lsort -integer -index 0 $ys]
    set width  [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
    set height [expr {[lindex $ys end 0] - [lindex $ys 0 0]}]
    if {max($width, $height) <= $limit || [llength $iterms] < 2 * $::clock_gate_group} {
        return [list $iterms]
    }
    set sorted [expr {$width >= $height ? $xs : $ys}]
    set half [expr {[llength $sorted] / 2}]
    set low  [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
    set high [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
    return [concat [split_by_span $low $limit] [split_by_span $high $limit]]
}

# A copy of a clock driver at x y, on the driver's input nets, that takes
# over the given loads on a net of its own
proc copy_clock_driver {driver name inputs output net_name x y loads} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    foreach pin $inputs {
        [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$copy findITerm $output] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

proc clone_clock_gates {limit} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set gates [lmap inst [$block getInsts] {expr {[string match *lgcp* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set cloned 0
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set groups [split_by_span $loads [expr {round($limit * $units)}]]
        set index 0
        foreach group $groups {
            set x 0
            set y 0
            foreach iterm $group {
                set box [[$iterm getInst] getBBox]
                set x [expr {$x + (([$box xMin] + [$box xMax]) / 2) / double([llength $group])}]
                set y [expr {$y + (([$box yMin] + [$box yMax]) / 2) / double([llength $group])}]
            }
            if {$index == 0} {
                $gate setLocation [expr {round($x)}] [expr {round($y)}]
                incr index
                continue
            }
            set name "[$gate getName]_clone$index"
            copy_clock_driver $gate $name {CLK GATE SCE} GCLK ${name}_gclk $x $y $group
            incr index
            incr cloned
        }
    }
    global_connect
    utl::info FLW 65 "$cloned clock gate clone(s) added to keep each gated group within $limit um"
}
if {[info exists clock_gate_span]} {
    clone_clock_gates $clock_gate_span
}

# The tree gets no rule of its own. Only the trunk below is widened, because
# repair after the tree has stopped on tree-wide rules (ODB-0445).
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_tree_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -balance_levels -repair_clock_nets -apply_ndr none

# The builder can leave a root with more than 8 loads on a narrow cluster
# (16 in the south gap). Such a buffer is cloned beside itself and the loads
# are shared out by position, so every path keeps its depth.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match clkbuf* [$inst getName]]} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $limit} continue
        set loads [lsort -command {apply {{a b} {
            expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}
        }}} $loads]
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        set input [[$inst findITerm A] getNet]
        for {set group 1} {$group < $groups} {incr group} {
            set name "[$inst getName]_split$group"
            set clone [odb::dbInst_create $block $master $name]
            set box [$inst getBBox]
            $clone setLocation [$box xMin] [$box yMin]
            $clone setPlacementStatus PLACED
            [$clone findITerm A] connect $input
            set clone_net [odb::dbNet_create $block "${name}_net"]
            $clone_net setSigType CLOCK
            [$clone findITerm X] connect $clone_net
            foreach iterm [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
                $iterm disconnect
                $iterm connect $clone_net
            }
            incr split
        }
    }
    global_connect
    utl::info FLW 63 "$split clock buffer(s) cloned to keep fanout within $limit"
}
split_clock_fanout $max_fanout

# At the top the builder leaves a gated branch of a few registers on one net,
# even where the registers lie 1.3 mm apart, and such a net missed the clock
# slew limit once routed. Its loads are cut at the widest gaps along x until
# each group spans at most the limit, and each group gets a copy of the
# driver at its centre.
proc split_clock_span {limit} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set span_limit [expr {round($limit * $units)}]
    set split 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set loads [lsort -command {apply {{a b} {
            expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}
        }}} $loads]
        set groups [list $loads]
        while 1 {
            set wide -1
            foreach group $groups {
                set x0 [[[[lindex $group 0] getInst] getBBox] xMin]
                set x1 [[[[lindex $group end] getInst] getBBox] xMin]
                if {$x1 - $x0 > $span_limit} {
                    set wide [lsearch -exact $groups $group]
                    break
                }
            }
            if {$wide < 0} break
            set group [lindex $groups $wide]
            set cut 1
            set gap -1
            for {set i 1} {$i < [llength $group]} {incr i} {
                set step [expr {[[[[lindex $group $i] getInst] getBBox] xMin] - [[[[lindex $group [expr {$i - 1}]] getInst] getBBox] xMin]}]
                if {$step > $gap} {
                    set gap $step
                    set cut $i
                }
            }
            set groups [lreplace $groups $wide $wide [lrange $group 0 [expr {$cut - 1}]] [lrange $group $cut end]]
        }
        if {[llength $groups] < 2} continue
        for {set index 1} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            set x 0
            set y 0
            foreach iterm $group {
                set box [[$iterm getInst] getBBox]
                set x [expr {$x + [$box xMin] / double([llength $group])}]
                set y [expr {$y + [$box yMin] / double([llength $group])}]
            }
            set name "[$inst getName]_span$index"
            copy_clock_driver $inst $name A X ${name}_net $x $y $group
            incr split
        }
    }
    global_connect
    utl::info FLW 64 "$split clock buffer(s) added to keep each leaf net within $limit um"
}
if {[info exists clock_leaf_span]} {
    split_clock_span $clock_leaf_span
}

# The builder balances gated against free branches coarsely. Every leaf
# whose earliest sink is more than the window ahead of the latest sink gets a
# clock buffer in front of it, one a round, as long as its latest sink stays
# inside. A clock gate that drives its registers directly is delayed at its
# clock input. Where clock_balance_skip_macros is set, SRAM clock pins are
# left out: an SRAM's read takes most of the period, so a later SRAM clock
# only takes time from the registers that capture its data.
proc leaf_arrivals {} {
    set skip_macros [expr {[info exists ::clock_balance_skip_macros] && $::clock_balance_skip_macros}]
    estimate_parasitics -placement
    set leaves [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock $::clock_port] -filter "is_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        if {$skip_macros && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set leaf [get_cells -of_objects $driver]
        set master [get_property $leaf ref_name]
        if {![string match *buf* $master] && ![string match *lgcp* $master]} continue
        if {[string match clk_trunk_* [get_full_name $leaf]]} continue
        dict lappend leaves [get_full_name $leaf] $arrival
        set ::leaf_cell([get_full_name $leaf]) $leaf
    }
    return $leaves
}

proc latest_arrival {leaves} {
    set latest 0.0
    dict for {leaf arrivals} $leaves {
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$arrivals])}]
    }
    return $latest
}

proc balance_clock_leaves {window step rounds} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set_propagated_clock [all_clocks]

    set ceiling [latest_arrival [leaf_arrivals]]
    set floor [expr {$ceiling - $window}]
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set moved 0
        dict for {leaf arrivals} [leaf_arrivals] {
            if {[tcl::mathfunc::min {*}$arrivals] >= $floor} continue
            if {[tcl::mathfunc::max {*}$arrivals] + $step > $ceiling} continue
            set inst [sta::sta_to_db_inst $::leaf_cell($leaf)]
            set input [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set box [$inst getBBox]
            insert_buffer -net [[[$inst findITerm $input] getNet] getName] \
                -load_pins [get_pins -of_objects $::leaf_cell($leaf) -filter "lib_pin_name==$input"] \
                -buffer_cell $::clock_balance_buffer \
                -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]] \
                -buffer_name [$inst getName]_late$round -net_name [$inst getName]_late$round
            incr moved
        }
        utl::info FLW 66 [format "round %d: %d leaves delayed toward %.3f to %.3f ns" $round $moved $floor $ceiling]
        incr added $moved
        if {$moved == 0} break
    }
    utl::info FLW 67 "$added clock buffer(s) added ahead of early leaves"
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

# The partition's trunk is the port's net on Metal5. The top's is the port's
# net on TopMetal1 down the centre channel, then a Metal5 spine and TopMetal1
# risers. Trunk nets run at double width and spacing.
set tech [ord::get_db_tech]
set trunk_layers [expr {$level eq "xpi_top" ? [list Metal5 $longlife(trunk_layer,$level)] : [list $longlife(trunk_layer,$level)]}]
set widths {}
set spacings {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set factor [expr {[$layer getName] in $trunk_layers ? $longlife(trunk_width) : 1}]
    lappend widths   [$layer getName] [expr {$factor * [$layer getWidth] / double($units)}]
    lappend spacings [$layer getName] [expr {$factor * [$layer getSpacing] / double($units)}]
}
create_ndr -name trunk -width $widths -spacing $spacings

set clock_bterm [$block findBTerm $clock_port]
source flow/${level}_clock.tcl

# The tree builder puts the root buffer of any other clock at its sinks'
# centre, so the port's own net runs there. Sign-off drives a clock port with
# sg13g2_buf_2 (constraints/clock_driver.sdc), which the flow leaves out, and
# at the top that driver gave clk_host's root 0.53 ns of slew at the slow
# corner, against the 0.3 ns clock-path limit. Each such port gets a root
# buffer on the nearest row, which drives the port's former loads.
proc buffer_clock_port {bterm master reach} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getBBox]
        set far [expr {max($far, abs([$load xMin] - $x) + abs([$load yMin] - $y))}]
    }
    if {$far <= $reach * $units} {
        return 0
    }
    set core [$block getCoreArea]
    set width [[[ord::get_db] findMaster $master] getWidth]
    set bx [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set by [expr {min(max($y, [$core yMin]), [$core yMax] - round($::row_height * $units))}]
    set name [$bterm getName]
    set loads [$net getITerms]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_port_buffer]
    $buffer setLocation [expr {round($bx)}] [expr {round($by)}]
    $buffer setPlacementStatus PLACED
    set root [odb::dbNet_create $block ${name}_root]
    $root setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $root
    utl::info FLW 62 [format "%s: root buffer by the port, loads were up to %.1f um away" $name \
        [expr {$far / double($units)}]]
    return 1
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getName] eq $clock_port} continue
        buffer_clock_port $bterm $cts_root_buffer $clock_port_reach
    }
}
global_connect
foreach net $trunk_nets {
    assign_ndr -ndr trunk -net [$net getName]
}

detailed_placement

# Both levels balance on the legalized tree, since legalizing the gate
# copies and the trunk widened the partition's spread by 0.1 ns and the
# top's by 0.3 ns. The partition pins on the trunk are left out.
if {[info exists clock_balance_window]} {
    balance_clock_leaves $clock_balance_window $clock_balance_step $clock_balance_rounds
    if {[info procs centre_top_registers] ne ""} {
        centre_top_registers
    }
    if {[info procs legalize_off_spine] ne ""} {
        legalize_off_spine
    } else {
        detailed_placement
    }
}

# -----------------------------------------------------------------------------
# Port budgets from the built tree
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints slow shift
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Shift hold and removal
# -----------------------------------------------------------------------------

repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $hold_buffer_limit

# -----------------------------------------------------------------------------
# Functional constraints
# -----------------------------------------------------------------------------

read_constraints slow
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_skew -digits 3 > $out/cts_skew.rpt
report_clock_min_period

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The derates come from the slow role in both corners, so fast-corner hold is
# repaired against a slightly longer capture clock than sign-off uses.
repair_design -slew_margin $tree_slew_margin -cap_margin $tree_cap_margin -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_design -slew_margin $tree_slew_margin -cap_margin $tree_cap_margin -match_cell_footprint

if {[info procs legalize_off_spine] ne ""} {
    legalize_off_spine
} else {
    detailed_placement
}
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports and save
# -----------------------------------------------------------------------------

estimate_parasitics -placement
foreach role $repair_corners {
    report_checks -path_delay min_max -scenes $role -format end -group_path_count 1
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $out/cts.odb
