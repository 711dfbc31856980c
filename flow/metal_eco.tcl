# =============================================================================
# metal_eco.tcl
# Metal-only change of the top on its spares
# =============================================================================

source flow/load.tcl
source flow/extract.tcl
read_stage base slow

set block [ord::get_db_block]

# Every cell of the base, with its master and place, to hold the base
# layers at the end
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $places
}
set base_places [cell_places $block]

set table [expr {[info exists ::env(PATCH_TABLE)] ? $::env(PATCH_TABLE) : "eco/xpi_top_patch.csv"}]

# -----------------------------------------------------------------------------
# Patch table
# -----------------------------------------------------------------------------

set file [open $table]
set lines {}
foreach line [split [string trim [read $file]] \n] {
    # The generator's note leads the table
    if {[string index $line 0] ne "#"} {
        lappend lines $line
    }
}
close $file
set header [lindex $lines 0]
if {$header ne "gate,instance,cell,pin,from_net,to_net"} {
    utl::error FLW 200 "$table: unexpected header $header"
}
set rows {}
foreach line [lrange $lines 1 end] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line ,]
    if {[llength $fields] != 6} {
        utl::error FLW 201 "$table: cannot read $line"
    }
    lappend rows $fields
}
utl::info FLW 202 "[llength $rows] pin changes read from $table"

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

# Every pin must stand where the table says it starts, so that a table
# written for another base stops the stage. The trunks' rules are held from
# the global router, as in the spare stage.
set held_rules [hold_trunk_rules]
global_route -start_incremental
set touched {}
set used {}
set created 0
foreach row $rows {
    lassign $row gate name cell pin from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 203 "$gate: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        utl::error FLW 204 "$gate: $name is [[$inst getMaster] getName], not $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 205 "$gate: $name has no pin $pin"
    }
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$now ne $from} {
        utl::error FLW 206 "$gate: $name/$pin is on $now, not $from"
    }
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
    set target [$block findNet $to]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $to]
        incr created
    }
    dict set touched $to $target

    # Spares and their tie nets are held with dont_touch, which stops the
    # connection, so the hold is lifted for it alone
    set holders [list $inst $target]
    if {$net ne "NULL"} {
        lappend holders $net
    }
    set held {}
    foreach object $holders {
        lappend held [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $target
    foreach object $holders state $held {
        $object setDoNotTouch $state
    }
    if {[string match $spare_prefix* $name]} {
        dict set used $name 1
    }
}
utl::info FLW 207 "[dict size $used] spares used, $created nets created, [dict size $touched] nets touched"

# -----------------------------------------------------------------------------
# Incremental route
# -----------------------------------------------------------------------------

# The touched nets lose their wires, and so do the clock trunks. Left
# alone, the detailed router cut the trunks' double-width Metal5 runs into
# pieces and took u_part2's clock pin 0.156 ns earlier, which broke hold at
# the intake by 0.034 ns (run M1), as the spare stage once saw at a riser.
# So the trunks are routed afresh as in that stage, and the top metal above
# them may change.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set touched [$net getName] $net
    }
}
foreach {net rule} $held_rules {
    dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 212 "[dict size $touched] nets rerouted, clock trunks among them"
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
    -clock $clock_layer_bottom-$signal_layer_top
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $out/metal_eco_congestion.rpt
steer_trunk_guides $held_rules
foreach {net rule} $held_rules {
    $net setNonDefaultRule $rule
}
detailed_route -output_drc $out/metal_eco_violations.rpt -droute_end_iter $route_iterations -verbose 1

set antennas [check_antennas -report_file $out/metal_eco_antennas.rpt]
utl::info FLW 208 "$antennas antenna violations"

set violations 0
if {[file exists $out/metal_eco_violations.rpt]} {
    set report [open $out/metal_eco_violations.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
utl::info FLW 209 "$violations routing violations"

# A new run that breaks the antenna rule takes a spare diode in the patch
# table; the stage adds no cell of its own
if {$antennas > 0 || $violations > 0} {
    utl::error FLW 211 "$antennas antenna and $violations routing violations after the change"
}

set moved 0
set final_places [cell_places $block]
if {[dict size $final_places] != [dict size $base_places]} {
    utl::error FLW 213 "[dict size $base_places] cells in the base, [dict size $final_places] after the change"
}
dict for {name place} $base_places {
    if {![dict exists $final_places $name] || [dict get $final_places $name] ne $place} {
        incr moved
    }
}
if {$moved > 0} {
    utl::error FLW 214 "$moved cells added, moved or resized by the change"
}
utl::info FLW 215 "[dict size $final_places] cells, every one as in the base"

# -----------------------------------------------------------------------------
# Final views and extraction
# -----------------------------------------------------------------------------

report_design_area
write_db  $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [list {*}$filler_cells] $out/final.v
write_corner_spefs final
