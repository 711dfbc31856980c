# =============================================================================
# check_floorplan.tcl
# Placed floorplan and scan against their targets
# =============================================================================

source flow/load.tcl
if {[info exists ::env(SETTINGS)]} {
    source $::env(SETTINGS)
}
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/place.odb"}]
if {![file exists $database]} {
    utl::error FLW 90 "$database is missing"
}
read_views slow
read_db $database

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set passed 0
set failed 0

proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        puts "PASS $name: $detail"
        incr passed
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

proc um {value} {
    return [expr {$value / $::units}]
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Utilization is judged at 53% within 3 points on the routed partition. A
# placed partition still lacks the tree, hold and repair cells, so it is
# judged at 53% less that growth, and a figure outside the band means the
# outline must be derived again.
set target(utilization) 0.53
set target(tolerance)   0.03
set target(halo)        10.0
set target(chains)      4
if {$level eq "xpi_part"} {
    set target(signal_top) Metal5
    set target(supply_top) TopMetal1
    set target(gap)        80.0
    set target(clock)      {west Metal5}
} else {
    set target(signal_top) TopMetal1
    set target(supply_top) TopMetal2
    set target(aspect)     5.0
    set target(channel)    {30.0 45.0}
    set target(clock)      {north TopMetal1}
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

set problems {}
foreach {name value expected} [list \
        signal_layer_top $signal_layer_top $target(signal_top) \
        supply_pin_layer $supply_pin_layer $target(supply_top) \
        scan_chains      $scan_chains      $target(chains) \
        sram_halo        $sram_halo        $target(halo) \
        clock_pin_layer  $clock_pin_layer  [lindex $target(clock) 1]] {
    if {$value != $expected} {
        lappend problems "$name is $value, not $expected"
    }
}
if {$level eq "xpi_part" && $target_utilization != $target(utilization)} {
    lappend problems "target_utilization is $target_utilization"
}
if {$signal_layer_top eq "TopMetal2"} {
    lappend problems "TopMetal2 carries power only"
}
verdict settings [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "layers, chains and halo as planned"}]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}

proc find_macro {pattern} {
    foreach {name inst} $::macros {
        if {[regexp $pattern $name]} {
            return $inst
        }
    }
    utl::error FLW 91 "no macro matches $pattern"
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die_box  [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set centre_x [expr {([lindex $die_box 0] + [lindex $die_box 2]) / 2.0}]
set slack_y  [expr {$target(halo) + $row_height + 0.01}]

# Halos and keep-out
set problems {}
set keep_out {}
foreach {name inst} $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend problems "$name has no halo"
        continue
    }
    foreach side {xMin yMin xMax yMax} {
        if {[um [$halo $side]] < $target(halo) - 1e-6} {
            lappend problems "$name halo $side is [um [$halo $side]] um"
        }
    }
    lassign [box_of $inst] x0 y0 x1 y1
    lappend keep_out [list [expr {$x0 - $target(halo)}] [expr {$y0 - $target(halo)}] \
                           [expr {$x1 + $target(halo)}] [expr {$y1 + $target(halo)}]]
}
set intruders 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign [box_of $inst] x0 y0 x1 y1
    foreach zone $keep_out {
        lassign $zone a0 b0 a1 b1
        if {$x0 < $a1 - 1e-6 && $a0 < $x1 - 1e-6 && $y0 < $b1 - 1e-6 && $b0 < $y1 - 1e-6} {
            incr intruders
            break
        }
    }
}
if {$intruders > 0} {
    lappend problems "$intruders cells inside a keep-out"
}
verdict halos [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "[dict size $macros] macros, $target(halo) um kept clear"}]

# Utilization: placed standard cells over the core less macros and halos
set blocked 0.0
foreach zone $keep_out {
    lassign $zone a0 b0 a1 b1
    set width  [expr {min($a1, $core_x1) - max($a0, $core_x0)}]
    set height [expr {min($b1, $core_y1) - max($b0, $core_y0)}]
    if {$width > 0 && $height > 0} {
        set blocked [expr {$blocked + $width * $height}]
    }
}
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $blocked}]
set utilization [expr {$cell_area / $free}]
set detail [format "%.1f%% (%.0f um2 of cells over %.0f um2)" [expr {100 * $utilization}] $cell_area $free]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$level eq "xpi_part"} {
    set expected [expr {$routed ? $target(utilization) : $target(utilization) / $routed_growth}]
    verdict utilization [expr {abs($utilization - $expected) <= $target(tolerance)}] \
        [format "%s, target %.1f +/- %.1f points %s" $detail [expr {100 * $expected}] \
            [expr {100 * $target(tolerance)}] [expr {$routed ? "routed" : "placed"}]]
} else {
    puts "INFO utilization: $detail"
}

# Orientation and rows
set problems {}
if {$level eq "xpi_part"} {
    set west [dict create]
    foreach {tap orient row side} {11 R0 north west 21 R0 north east 12 MX south west 22 MX south east} {
        set inst [find_macro "u_tap$tap"]
        lassign [box_of $inst] x0 y0 x1 y1
        if {[$inst getOrient] ne $orient} {
            lappend problems "u_tap$tap is [$inst getOrient], not $orient"
        }
        if {$row eq "north" && $y1 < $core_y1 - $slack_y} {
            lappend problems "u_tap$tap is not along the north edge"
        }
        if {$row eq "south" && $y0 > $core_y0 + $slack_y} {
            lappend problems "u_tap$tap is not along the south edge"
        }
        if {($side eq "west") != ($x1 <= $centre_x)} {
            lappend problems "u_tap$tap is not in the $side half"
        }
        dict set edge $row $side [expr {$side eq "west" ? $x1 : $x0}]
    }
    foreach row {north south} {
        set gap [expr {[dict get $edge $row east] - [dict get $edge $row west]}]
        if {$gap < $target(gap) - 1e-6} {
            lappend problems [format "%s gap is %.2f um" $row $gap]
        }
    }
    set summary "north row R0, south row MX, gaps of at least $target(gap) um"
} else {
    set previous ""
    set channels {}
    for {set part 0} {$part < 4} {incr part} {
        set inst [find_macro "^u_part$part\$"]
        lassign [box_of $inst] x0 y0 x1 y1
        set partition($part) [list $x0 $x1]
        if {[$inst getOrient] ne "R0"} {
            lappend problems "u_part$part is [$inst getOrient]"
        }
        if {[lindex $die_box 3] - $y1 > [lindex $target(channel) 1]} {
            lappend problems "u_part$part is not along the north edge"
        }
        if {$previous ne ""} {
            set channel [expr {$x0 - $previous}]
            lappend channels [format %.2f $channel]
            if {$channel < [lindex $target(channel) 0] - 1e-6 || $channel > [lindex $target(channel) 1]} {
                lappend problems [format "channel before u_part%d is %.2f um" $part $channel]
            }
        }
        set previous $x1
    }
    for {set table 0} {$table < 4} {incr table} {
        set inst [find_macro "u_table$table\[^0-9\]"]
        lassign [box_of $inst] x0 y0 x1 y1
        if {[$inst getOrient] ne "MX"} {
            lappend problems "u_table$table is [$inst getOrient], not MX"
        }
        if {$y0 > $core_y0 + $slack_y} {
            lappend problems "u_table$table is not along the south edge"
        }
        if {($table < 2) != ($x1 <= $centre_x)} {
            lappend problems "u_table$table is on the wrong side of the centre"
        }
    }
    set width  [expr {[lindex $die_box 2] - [lindex $die_box 0]}]
    set height [expr {[lindex $die_box 3] - [lindex $die_box 1]}]
    set aspect [expr {$width / $height}]
    if {abs($aspect - $target(aspect)) > 0.01 * $target(aspect)} {
        lappend problems [format "die aspect is %.3f" $aspect]
    }
    set summary [format "partitions in a row with channels of %s um, tables MX, die %.2f x %.2f um (%.3f:1)" \
        [join $channels ", "] $width $height $aspect]
}
verdict orientation [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : $summary}]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin_place {bterm} {
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x0 [um [$box xMin]]
            set y0 [um [$box yMin]]
            set x1 [um [$box xMax]]
            set y1 [um [$box yMax]]
            lassign $::die_box d0 e0 d1 e1
            set side inside
            if {abs($y1 - $e1) < 1e-3} { set side north }
            if {abs($y0 - $e0) < 1e-3} { set side south }
            if {abs($x0 - $d0) < 1e-3} { set side west }
            if {abs($x1 - $d1) < 1e-3} { set side east }
            lappend found [list $side $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
    return $found
}

# Rules: {glob side layer low high}, with low and high bounding x on the
# north and south edges and y on the west edge
set rules {}
if {$level eq "xpi_part"} {
    set north_gap [list [dict get $edge north west] [dict get $edge north east]]
    set south_gap [list [dict get $edge south west] [dict get $edge south east]]
    foreach pattern {sym_valid sym_co_* sym_xp_* sym_slot* sym_psk8} {
        lappend rules [list $pattern north * {*}$north_gap]
    }
    foreach pattern {exp_* sym_early cfg_* rst_smp_n scan_en test_mode scan_in* scan_out*} {
        lappend rules [list $pattern south * {*}$south_gap]
    }
    set band_low  [expr {[lindex [box_of [find_macro u_tap12]] 3] + $target(halo)}]
    set band_high [expr {[lindex [box_of [find_macro u_tap11]] 1] - $target(halo)}]
    set band_centre [expr {($band_low + $band_high) / 2.0}]
    lappend rules [list clk_smp west Metal5 [expr {$band_centre - $row_height}] [expr {$band_centre + $row_height}]]
} else {
    set half [expr {$centre_column / 2.0}]
    foreach pattern {host_* alarm rst_smp_n rst_host_n clk_host scan_en test_mode scan_in* scan_out*} {
        lappend rules [list $pattern south * [expr {$centre_x - $half}] [expr {$centre_x + $half}]]
    }
    for {set part 0} {$part < 4} {incr part} {
        lappend rules [list "sym${part}_*" north * {*}$partition($part)]
    }
    lappend rules [list clk_smp north TopMetal1 [lindex $partition(1) 1] [lindex $partition(2) 0]]
}

set problems {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach place [pin_place $bterm] {
            if {[lindex $place 1] ne $target(supply_top)} {
                lappend problems "$name has a shape on [lindex $place 1]"
            }
        }
        continue
    }
    set rule ""
    foreach candidate $rules {
        if {[string match [lindex $candidate 0] $name]} {
            set rule $candidate
            break
        }
    }
    if {$rule eq ""} {
        lappend problems "$name has no planned side"
        continue
    }
    lassign $rule pattern side layer low high
    set places [pin_place $bterm]
    if {[llength $places] == 0} {
        lappend problems "$name is not placed"
        continue
    }
    foreach place $places {
        lassign $place actual_side actual_layer x y
        set along [expr {$side eq "west" || $side eq "east" ? $y : $x}]
        if {$actual_side ne $side || ![string match $layer $actual_layer] ||
            $along < $low - 1e-3 || $along > $high + 1e-3} {
            lappend problems [format "%s is on the %s edge, %s, at %.2f" $name $actual_side $actual_layer $along]
        }
        if {$actual_layer eq "TopMetal2"} {
            lappend problems "$name is a signal on TopMetal2"
        }
    }
    incr checked
}
verdict pins [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$checked signal pins on their planned edges"}]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Loads of a net, looking through buffers that repair inserted
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[loads_of $next]
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        switch -glob [[$driver getMaster] getName] {
            sg13g2_slgcp_* { set net [[$driver findITerm CLK] getNet] }
            sg13g2_buf_* - sg13g2_inv_* { set net [[$driver findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        incr plain_flops
    }
}

set problems {}
set chained 0
set lengths {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    while 1 {
        set next ""
        set ended 0
        foreach load [loads_of $net] {
            if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            } elseif {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$chain\]"} {
                set ended 1
            }
        }
        if {$ended || $next eq "" || $length > 100000} break
        incr length
        lappend clocks [clock_root [$next findITerm CLK]]
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {!$ended} {
        lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        lappend problems "chain $chain mixes clocks: $clocks"
    } elseif {[info exists scan_clock_chains] && [dict exists $scan_clock_chains $clocks] &&
              $chain ni [dict get $scan_clock_chains $clocks]} {
        lappend problems "chain $chain holds $clocks flops"
    }
    if {$last ne "" && [string match *.meta* [$last getName]]} {
        lappend problems "chain $chain ends on synchronizer stage [$last getName]"
    }
    incr chained $length
    lappend lengths "$chain:$clocks:$length"
}
if {$chained != $scan_flops} {
    lappend problems "$chained of $scan_flops scan flops are on a chain"
}
if {$plain_flops > 0} {
    lappend problems "$plain_flops flops without scan"
}

# Partition chains pass through the top on scan_in[4p+4+k] and scan_out[4p+4+k]
if {$level eq "xpi_top"} {
    for {set part 0} {$part < 4} {incr part} {
        set inst [find_macro "^u_part$part\$"]
        for {set chain 0} {$chain < 4} {incr chain} {
            set bit [expr {4 + 4 * $part + $chain}]
            set top_in [[$block findBTerm "scan_in\[$bit\]"] getNet]
            set reached 0
            if {$top_in ne "NULL"} {
                foreach load [loads_of $top_in] {
                    if {[string match *dbITerm* $load] && [$load getInst] eq $inst &&
                        [[$load getMTerm] getName] eq "scan_in\[$chain\]"} {
                        set reached 1
                    }
                }
            }
            set out_net [[$inst findITerm "scan_out\[$chain\]"] getNet]
            set left 0
            if {$out_net ne "NULL"} {
                foreach load [loads_of $out_net] {
                    if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$bit\]"} {
                        set left 1
                    }
                }
            }
            if {!$reached || !$left} {
                lappend problems "u_part$part chain $chain is not on scan port $bit"
            }
        }
    }
}
verdict scan [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$target(chains) chains ([join $lengths {, }]), $scan_flops scan flops"}]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts "CHECK $level: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
