# =============================================================================
# eco.tcl
# Slew and load repair on the extracted route
# =============================================================================

source flow/load.tcl
source flow/extract.tcl

# A second round starts from the first round's database and parasitics
set start [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) > 1 ? "repaired" : "route"}]
read_stage $start $repair_corners
set ::clock_tree_built 1
read_constraints slow
unset_case_analysis [get_ports {scan_en test_mode}]
foreach role $repair_corners {
    read_spef -corner $role $out/${start}_$role.spef
}
set_parasitic_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
    -clock $clock_layer_bottom-$signal_layer_top

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Nets that the extraction read, so that the nets this session makes can be
# told apart from them
set extracted_nets [dict create]
foreach net [$block getNets] {
    dict set extracted_nets [$net getName] 1
}

# -----------------------------------------------------------------------------
# Limit violations on the extracted route
# -----------------------------------------------------------------------------

# Pins are read back from the report, and a violation that is not parsed
# stops the stage. A fanout row may leave its slack blank.
proc limit_violations {report {checks {-max_slew -max_capacitance}}} {
    utl::teeStringBegin
    report_check_types {*}$checks -violators
    set log [utl::teeStringEnd]
    set file [open $report w]
    puts -nonewline $file $log
    close $file
    set pins {}
    set count 0
    foreach line [split $log \n] {
        if {![regexp {\(VIOLATED\)} $line]} continue
        incr count
        if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)?\s*\(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != $count} {
        utl::error FLW 90 "$report: [llength $pins] of $count violations parsed"
    }
    return $pins
}

proc pattern {name} {
    return [regsub -all {([][])} $name {\\\1}]
}

# Whether any pin of a net is still over its slew or load limit
proc net_over_limits {net report} {
    set names {}
    foreach iterm [$net getITerms] {
        dict set names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
    foreach bterm [$net getBTerms] {
        dict set names [$bterm getName] 1
    }
    foreach pin [limit_violations $report] {
        if {[dict exists $names $pin]} {
            return 1
        }
    }
    return 0
}

# Each pin or port is traced to the net that it sits on
proc violating_nets {pins} {
    set nets {}
    foreach name $pins {
        set pin [get_pins -quiet [pattern $name]]
        if {[llength $pin] == 0} {
            # A partition's bus pin is found only by its bus index
            set pin [get_pins -quiet $name]
        }
        set port [[ord::get_db_block] findBTerm $name]
        if {[llength $pin] == 1} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            set ::timing_net([$net getName]) [get_nets -of_objects $pin]
        } elseif {$port ne "NULL"} {
            set net [$port getNet]
            set sta_net [get_nets -quiet [$net getName]]
            if {[llength $sta_net] != 1} {
                set sta_net [get_nets -quiet [pattern [$net getName]]]
            }
            if {[llength $sta_net] == 1} {
                set ::timing_net([$net getName]) $sta_net
            }
        } else {
            utl::error FLW 91 "violating pin $name not found"
        }
        if {$net eq "NULL"} {
            utl::error FLW 89 "violating pin $name has no net"
        }
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}

# Sign-off extracts the route itself and read slews up to 1.6% above this
# stage's (the partition's export registers in the rounding repair's first
# run: 0.6094 ns against its 0.6 ns limit, where this stage had left no pin
# over). Every pin within 4% of the data slew limit is therefore repaired.
set eco_slew_margin 4.0
set_max_transition [expr {$longlife(max_transition_data) * (1.0 - $eco_slew_margin / 100.0)}] \
    [current_design]

# Sign-off read an SRAM data output of the top 0.6% over this stage's load
# (release run R7: u_table0.u_sram/A_DOUT[7] at 64.4 fF against its 64 fF,
# where this stage read it under). A design-wide limit would bind every
# standard cell, so the limit is set on the SRAM cells alone: 4% under the
# lowest max_capacitance of the SRAM's slow Liberty view.
set eco_cap_margin 4.0
foreach master [list $tap_sram $table_sram] {
    set insts [get_cells -quiet -hierarchical -filter "ref_name==$master"]
    if {[llength $insts] == 0} continue
    set limits {}
    foreach lib $liberty(slow) {
        if {![string match *$master* [file tail $lib]]} continue
        set file [open $lib]
        foreach {match value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $file]] {
            lappend limits $value
        }
        close $file
    }
    if {[llength $limits] == 0} {
        utl::error FLW 76 "no max_capacitance found in the slow Liberty view of $master"
    }
    set limit [expr {[tcl::mathfunc::min {*}$limits] * (1.0 - $eco_cap_margin / 100.0)}]
    sta::set_cell_capacitance_limit [sta::Instance_cell [lindex $insts 0]] max [sta::capacitance_ui_sta $limit]
    utl::info FLW 77 [format "%s output load held to %.4f pF (%.0f%% under its Liberty limit)" \
        $master $limit $eco_cap_margin]
}

set before [limit_violations $out/eco_limits_before.rpt]
set nets [violating_nets $before]
utl::info FLW 93 "[llength $before] pins over their limits on [llength $nets] nets before repair"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Trunk rules on the nets that climb a channel
set held_rules [hold_trunk_rules]

remove_fillers
global_route -start_incremental

foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

# A buffer that drives a violating net takes the next drive strength, so
# that a port buffer still fits beside its port. Any other driver gets a
# buffer beside it, sized by its fanout, because flops and gates come in few
# drive strengths and the flops' larger one is kept out of use.
set resized 0
set inserted 0
foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        # An input port drives the net through the constraints' driving cell,
        # as on scan_in[9] of the top in run W11: a buffer goes beside the
        # port, inside the core, and takes every load
        set inputs [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
        if {[llength $inputs] != 1} {
            utl::error FLW 94 "net [$net getName] has no driving cell and no single input port"
        }
        set box [[lindex $inputs 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1) / double($units)}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1) / double($units)}]
        if {![info exists timing_net([$net getName])]} {
            utl::error FLW 92 "net [$net getName] not found in the timing graph"
        }
        insert_buffer -net $timing_net([$net getName]) -buffer_cell sg13g2_buf_4 \
            -location [list $x $y] -buffer_name eco_buffer -net_name eco_net
        incr inserted
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> drive] && $drive < 16} {
        # The buffer steps up until no pin of its net is over its limit on
        # the extracted wire, or the largest buffer is reached: one step
        # left an SRAM input of the top at 0.63 ns in run W11
        while {$drive < 16} {
            set drive [expr {$drive == 1 ? 2 : 2 * $drive}]
            replace_cell [$inst getName] sg13g2_buf_$drive
            if {![net_over_limits $net $out/eco_limits_step.rpt]} break
        }
        incr resized
        continue
    }
    set eco_buffer [expr {[llength [$net getITerms]] > 5 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    if {![info exists timing_net([$net getName])]} {
        utl::error FLW 92 "net [$net getName] not found in the timing graph"
    }
    # A partition's buffer goes beside the pin, not at the block's corner
    set box [expr {[[$inst getMaster] isBlock] ? [$driver getBBox] : [$inst getBBox]}]
    insert_buffer -net $timing_net([$net getName]) -buffer_cell $eco_buffer \
        -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]] \
        -buffer_name eco_buffer -net_name eco_net
    incr inserted
}
utl::info FLW 95 "$resized drivers resized, $inserted buffers inserted"

# Clock pins: sign-off holds each register's clock pin to 150 ps at the
# typical corner, which the constraints' 0.3 ns at slow leave unseen. At
# slow a clock pin's slew runs about 1.42 times that at typical (run W12),
# so a clock net with a sink over 0.20 ns at slow has its buffer stepped up
# until every sink is within it. In W12 a tree buffer 330 to 630 um from
# its four registers gave them 171 ps at typical.
set clock_sink_slew_slow 0.20
proc clock_net_worst_slew {net} {
    set worst 0
    foreach pin [get_pins -of_objects [get_nets -quiet [get_full_name $net]] -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}
set slow_clock_nets {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    if {[get_property $pin slew_max] > $clock_sink_slew_slow} {
        set clock_net [get_nets -of_objects $pin]
        dict set slow_clock_nets [get_full_name $clock_net] $clock_net
    }
}
set clock_resized 0
dict for {name clock_net} $slow_clock_nets {
    set driver [lindex [get_pins -of_objects $clock_net -filter "direction==output"] 0]
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> drive] || $drive >= 16} {
        utl::warn FLW 85 "clock net $name over [format %.2f $clock_sink_slew_slow] ns at slow, driven by $master, left to sign-off"
        continue
    }
    while {$drive < 16} {
        set drive [expr {$drive == 1 ? 2 : 2 * $drive}]
        replace_cell [get_full_name $inst] sg13g2_buf_$drive
        if {[clock_net_worst_slew $clock_net] <= $clock_sink_slew_slow} break
    }
    utl::info FLW 86 [format "clock net %s: driver stepped to sg13g2_buf_%d, worst sink %.3f ns at slow" \
        $name $drive [clock_net_worst_slew $clock_net]]
    incr clock_resized
}
utl::info FLW 88 "$clock_resized clock net driver(s) stepped up for their sinks' slew"

# Top only: the tree stage centres the top's registers on the partitions'
# window (xpi_top_clock.tcl) on placement estimates, with every clock wire
# taken as Metal5. The registers' own tree routes lower and comes out later:
# on run A2's extracted route the middle of their arrivals stood 0.388 ns
# after the partitions' window at slow (trial B2), and flat timing read the
# skew across the hierarchy at 0.835 ns. The centre is therefore measured
# again here, on the extracted route, with the window taken as in the tree
# stage (the partitions' pin arrivals plus the latency inside from their
# views). While the gap is over recentre_tolerance, a delay cell goes ahead
# of both pair buffers when the registers are late, or ahead of the tap
# buffer when they are early, coarse cells first, each kept only where it
# shortens the gap and leaves the other side within recentre_overshoot. A
# cell goes at the end of the chain of delay cells ahead of its buffer,
# never on a fixed trunk wire. A later round finds the gap within the
# tolerance and adds nothing.
set recentre_tolerance 0.05
set recentre_overshoot 0.1
set recentred 0
if {$level eq "xpi_top"} {
    source $partition_views/xpi_part_latency_slow.tcl
    set recentre_parts [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $partition_master ? [get_pins "[$inst getName]/$clock_port"] : [continue]}
    }]
    set recentre_registers {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock_port] -filter "is_clock==1"] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell ni [list $partition_master $table_sram]} {
            lappend recentre_registers $pin
        }
    }
    proc recentre_arrivals {pins} {
        set values {}
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                utl::error FLW 104 "[get_full_name $pin] has no clock arrival"
            }
            lappend values $arrival
        }
        return [lsort -real $values]
    }
    proc recentre_offset {} {
        global recentre_parts recentre_registers partition_latency
        set pins [recentre_arrivals $recentre_parts]
        set registers [recentre_arrivals $recentre_registers]
        set window [expr {([lindex $pins 0] + [lindex $pins end]) / 2 + ($partition_latency(min) + $partition_latency(max)) / 2}]
        return [expr {$window - ([lindex $registers 0] + [lindex $registers end]) / 2}]
    }
    source flow/trunk_route.tcl
    set offset [recentre_offset]
    utl::info FLW 105 [format "top registers %.3f ns from the partitions' window on the extracted route" $offset]
    foreach master $tap_delay_cells {
        while {abs($offset) > $recentre_tolerance} {
            set feeds [expr {$offset > 0 ? {clk_trunk_tap_buffer} : {clk_trunk_west_buffer clk_trunk_east_buffer}}]
            set added {}
            foreach feed $feeds {
                set inst [$block findInst $feed]
                set input [$inst findITerm A]
                if {[wire_fixed [$input getNet]]} {
                    utl::warn FLW 106 "$feed: its input is a fixed trunk wire, no delay cell added"
                    continue
                }
                set box [$inst getBBox]
                set name clk_smp_recentre[incr recentred]_$feed
                insert_buffer -net [get_nets -of_objects [get_pins $feed/A]] -load_pins [get_pins $feed/A] \
                    -buffer_cell $master \
                    -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]] \
                    -buffer_name $name -net_name ${name}_net
                # The new cell drives the feed's input; insert_buffer may
                # number its name
                set cell [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
                if {[[$cell getMaster] getName] ne $master} {
                    utl::error FLW 109 "$feed: no $master ahead of it after insertion"
                }
                lappend added $cell
            }
            if {[llength $added] == 0} break
            set shifted [recentre_offset]
            # A cell that takes the other side past recentre_overshoot is
            # taken out too: in trial B2 a coarse cell ahead of the pair
            # buffers took -0.388 ns to +0.36 ns, and the tap then needed
            # one of its own, 1.1 ns of delay for 0.35 ns of centring
            if {abs($shifted) >= abs($offset) ||
                ($shifted * $offset < 0 && abs($shifted) > $recentre_overshoot)} {
                # Taken out again: the feed's input goes back to the net
                # ahead of the cell
                foreach inst $added {
                    set output_net [[$inst findITerm X] getNet]
                    set input_net [[$inst findITerm A] getNet]
                    foreach iterm [$output_net getITerms] {
                        if {[$iterm getInst] ne $inst} {
                            $iterm disconnect
                            $iterm connect $input_net
                        }
                    }
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $output_net
                    incr recentred -1
                }
                break
            }
            utl::info FLW 108 [format "%s ahead of %s: top registers %.3f ns from the window" $master [join $feeds ", "] $shifted]
            set offset $shifted
        }
    }
    utl::info FLW 107 [format "top registers %.3f ns from the partitions' window after %d delay cell(s)" $offset $recentred]
}

# Top only: the leaf balance leaves the table SRAMs' clock pins out, and in
# run W12 the clock of u_table3.u_sram arrived 0.21 ns ahead of the
# partitions' earliest register at slow, which took the skew across the
# hierarchy to 0.890 ns. An SRAM clock pin more than sram_clock_lead ahead of
# the partitions' window (their pins' earliest late arrival plus the latency
# inside a partition from its views) gets buffers beside it, one at a time,
# until it is within the lead. With a lead of 0.05 ns, run E1 left
# u_table3.u_sram 0.040 ns ahead of the window, and that pin set the
# earliest end of the skew across the hierarchy (0.693 ns against release
# 1.0's 0.681 ns), so no lead is allowed.
set sram_clock_lead 0.0
set sram_delayed 0
if {$level eq "xpi_top"} {
    source $partition_views/xpi_part_latency_slow.tcl
    set part_pins {}
    set sram_pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        # The SRAMs' LEF calls the clock pin a signal; Liberty marks it
        if {[$master getName] eq $partition_master} {
            lappend part_pins [get_pins "[$inst getName]/$clock_port"]
        } else {
            lappend sram_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
        }
    }
    if {[llength $part_pins] == 0 || [llength $sram_pins] == 0} {
        utl::error FLW 79 "no partition clock pin or no SRAM clock pin found for the SRAM clock window"
    }
    set window_min 1e9
    foreach pin $part_pins {
        set window_min [expr {min($window_min, [get_property $pin arrival_max_rise] + $partition_latency(min))}]
    }
    foreach pin $sram_pins {
        # Pins that clk_smp does not reach, such as the BIST clock, are left
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set steps 0
        while {[get_property $pin arrival_max_rise] < $window_min - $sram_clock_lead && $steps < 4} {
            set db_pin [sta::sta_to_db_pin $pin]
            set box [$db_pin getBBox]
            insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $clock_balance_buffer \
                -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]] \
                -buffer_name sram_clock_delay -net_name sram_clock_delay_net
            incr steps
            incr sram_delayed
        }
        utl::info FLW 78 [format "%s at %.3f ns against the partitions' window from %.3f ns, %d buffer(s)" \
            [get_full_name $pin] [get_property $pin arrival_max_rise] $window_min $steps]
    }
}

# Top only: the tree builder balances on placement estimates, and in run T1
# its delay buffers ahead of one clock gate copy brought
# g_lane[0].u_lane.select_s8[0] 0.046 ns after every other register on the
# extracted route, which took the skew across the hierarchy to 0.713 ns. A
# leaf whose latest sink comes over leaf_outlier after every other leaf's,
# and over clock_skew_limit after the partitions' window, loses the delay
# buffer nearest to it on a chain that feeds it alone.
set leaf_outlier     0.03
set clock_skew_limit 0.7
set trimmed_nets {}
if {$level eq "xpi_top"} {
    set latest [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock $clock_port] -filter "is_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set db_pin [sta::sta_to_db_pin $pin]
        if {[[[$db_pin getInst] getMaster] isBlock]} continue
        set driver [[$db_pin getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [[$driver getInst] getName]
        if {![dict exists $latest $leaf] || $arrival > [dict get $latest $leaf]} {
            dict set latest $leaf $arrival
        }
    }
    lassign [lsort -real -decreasing -stride 2 -index 1 $latest] first first_arrival - second_arrival
    if {$first_arrival - $second_arrival > $leaf_outlier && $first_arrival - $window_min > $clock_skew_limit} {
        set inst [$block findInst $first]
        set delay_buffer NULL
        for {set hop 0} {$hop < 8 && $delay_buffer eq "NULL"} {incr hop} {
            set input [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set net [[$inst findITerm $input] getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
            set inst [$driver getInst]
            if {[string match delaybuf_* [$inst getName]]} {
                set delay_buffer $inst
            }
        }
        if {$delay_buffer eq "NULL"} {
            utl::error FLW 155 "clock leaf $first is [format %.3f [expr {$first_arrival - $window_min}]] ns after the partitions' window, with no delay buffer that feeds it alone"
        }
        set feed [[$delay_buffer findITerm A] getNet]
        set fed  [[$delay_buffer findITerm X] getNet]
        set loads [lmap iterm [$fed getITerms] {expr {[$iterm getInst] eq $delay_buffer ? [continue] : $iterm}}]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $feed
        }
        utl::info FLW 156 [format "clock leaf %s at %.3f ns, %.3f ns after the next leaf and %.3f ns after the partitions' window: %s removed" \
            $first $first_arrival [expr {$first_arrival - $second_arrival}] [expr {$first_arrival - $window_min}] [$delay_buffer getName]]
        odb::dbInst_destroy $delay_buffer
        odb::dbNet_destroy $fed
        lappend trimmed_nets $feed
    }
}

# Fanout on the extracted route, where antenna diodes on a net's gate pins
# can take it over the limit. Half of its loads, the eastern half, get a
# buffer of their own.
set split 0
foreach name [limit_violations $out/eco_fanout_before.rpt -max_fanout] {
    set driver [get_pins [pattern $name]]
    set net [get_nets -of_objects $driver]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        lappend loads [list [$box xMin] [$box yMin] $pin]
    }
    set loads [lsort -integer -index 0 $loads]
    set half [lrange $loads [expr {[llength $loads] / 2}] end]
    set x [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 0}]] / double([llength $half])}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / double([llength $half])}]
    set half [lmap load $half {lindex $load 2}]
    insert_buffer -net $net -load_pins $half -buffer_cell sg13g2_buf_4 \
        -location [list [expr {$x / $units}] [expr {$y / $units}]] \
        -buffer_name eco_fanout -net_name eco_fanout_net
    incr split
}
utl::info FLW 87 "$split nets over their fanout limit split"

# Setup on the extracted route, where the top's hold cells from the global
# route can end up ahead of a whole fanout. Only moves that leave every
# touched net on a changed cell are allowed, so that each one is rerouted.
if {[info exists eco_setup_repair] && $eco_setup_repair} {
    # A net that this session's buffers made has no extracted parasitics, and
    # the repair would read its load as pins alone. Each such net gets a wire
    # load from its instances' half perimeter, at the signal wire capacitance
    # of set_parasitic_estimates (load.tcl).
    set wire_cap_per_um 1.73072e-4
    set loaded 0
    set total 0.0
    foreach net [$block getNets] {
        if {[dict exists $extracted_nets [$net getName]]} continue
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        if {[llength $xs] < 2} continue
        set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net] != 1} {
            set sta_net [get_nets -quiet [pattern [$net getName]]]
        }
        if {[llength $sta_net] != 1} {
            utl::error FLW 222 "new net [$net getName] not found in timing"
        }
        set cap [expr {$length * $wire_cap_per_um}]
        set_load $cap $sta_net
        incr loaded
        set total [expr {$total + $cap}]
    }
    utl::info FLW 220 [format "%d nets made in this session given wire loads, %.4f pF in all" \
        $loaded $total]
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
        -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
}

# Hold on the extracted route. The session times both corners with the slow
# role's derates, whose later capture clock is the stricter one for hold at
# the fast corner too, so the margin holds at sign-off's own derates.
if {[info exists eco_hold_margin]} {
    # The stream ports' nets are held from repair and can't take a hold
    # cell. At the slow role's derates the repair once ended on one of them
    # (RSZ-0064) with an SRAM read enable still 45 ps short at the fast
    # corner, so they are left out of this repair only. Sign-off times them.
    if {[info exists stream_port_pattern]} {
        set_false_path -hold -from [get_ports $stream_port_pattern]
    }
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_limit \
        -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
}

# -----------------------------------------------------------------------------
# Legalize the changed cells only
# -----------------------------------------------------------------------------

set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Incremental route
# -----------------------------------------------------------------------------

# Every net on a changed cell loses its wires, so that the router connects
# the moved pins afresh. The clock trunk is routed afresh too, because the
# router kept its wire but dropped the segment into the port, which left
# clk_smp open, unless its wires are fixed (trunk_route.tcl).
source flow/trunk_route.tcl
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set rerouted [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![wire_fixed $net]} {
        dict set rerouted [$net getName] $net
    }
}
foreach net $trimmed_nets {
    dict set rerouted [$net getName] $net
}
foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 96 "[llength $changed] changed cells, [dict size $rerouted] nets rerouted"

global_route -end_incremental -congestion_iterations 100 -congestion_report_file $out/eco_congestion.rpt
steer_trunk_guides $held_rules
foreach {net rule} $held_rules {
    $net setNonDefaultRule $rule
}

filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $out/eco_violations.rpt -droute_end_iter $route_iterations -verbose 1

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file $out/eco_antennas_$round.rpt]
    utl::info FLW 97 "round $round: $antennas antenna violations"
    if {$antennas == 0} break
    remove_fillers
    repair_antennas_on_held_nets $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $out/eco_violations.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $out/eco_antennas.rpt

set violations 0
if {[file exists $out/eco_violations.rpt]} {
    set report [open $out/eco_violations.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
utl::info FLW 98 "$violations routing violations"

# -----------------------------------------------------------------------------
# Final views and extraction
# -----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches. The spare
# stage starts from this database and writes the final one.
report_design_area
write_db  $out/repaired.odb
write_def $out/repaired.def
write_corner_spefs repaired

# -----------------------------------------------------------------------------
# Limits after repair
# -----------------------------------------------------------------------------

foreach role $repair_corners {
    read_spef -corner $role $out/repaired_$role.spef
}
set after [limit_violations $out/eco_limits_after.rpt]
utl::info FLW 99 "[llength $after] pins over their limits after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# A level with setup repair takes another round while the extracted route
# misses setup (Makefile). A net given a wire load above keeps it over its
# extracted parasitics in this session (OpenSTA has no command to drop it), so
# these last figures read such nets at that estimate; the next round and the
# final report read the extraction alone.
if {[info exists eco_setup_repair] && $eco_setup_repair} {
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup_wns < 0} {
        utl::warn FLW 221 [format "setup worst slack %.3f ns on the extracted route" $setup_wns]
    } else {
        utl::info FLW 223 [format "setup worst slack %.3f ns on the extracted route" $setup_wns]
    }
}
