# =============================================================================
# xpi_top_floorplan.tcl
# Top outline, partitions, table SRAMs and pins
# =============================================================================

# -----------------------------------------------------------------------------
# Outline derivation
# -----------------------------------------------------------------------------

# Width: four partitions in a row, three channels of at least 30 um and a
# 20 um margin at the west and east edges, each snapped to the site grid.
# Height: one fifth of the width, in whole rows.
#
# The band is what the partitions leave below them. With the placed partition
# (1,514.40 x 725.76 um) the die is 6,188.64 x 1,236.06 um and the band core
# is about 474 um high. The top needs far less:
#
#   synthesis, no ABC buffers           298,938 um2  (21,137 cells, 2,645 flops)
#   scan swap, 2,645 x 14.514           +38,390 um2
#   clock tree and repair, x 1.18       398,047 um2
#   band core less tables and halos   2,587,000 um2, about 15% used
#
# A band sized to the cells alone at 45% would be about 160 um high, so the
# 5:1 outline sets it, and the band ends hold only export-bus repeaters.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set partitions [macros_of $partition_master]
set tables     [macros_of $table_sram]
if {[llength $partitions] != $partition_count || [llength $tables] != 4} {
    utl::error FLW 35 "expected $partition_count partitions and 4 tables, found [llength $partitions] and [llength $tables]"
}
set part_master  [[lindex $partitions 0] getMaster]
set part_width   [expr {[$part_master getWidth]  / double($units)}]
set part_height  [expr {[$part_master getHeight] / double($units)}]
set table_master [[lindex $tables 0] getMaster]
set table_width  [expr {[$table_master getWidth]  / double($units)}]
set table_height [expr {[$table_master getHeight] / double($units)}]

set first_x    [expr {$core_margin_x + [snap [expr {$edge_margin - $core_margin_x}] $site_width up]}]
set part_pitch [snap [expr {$part_width + $partition_channel}] $site_width up]
set last_x     [expr {$first_x + ($partition_count - 1) * $part_pitch + $part_width}]
set die_width  [expr {$last_x + $first_x}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_rows  [expr {round(($die_width / $die_aspect - 2 * $core_margin_y) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_level_tracks

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

set part_y [expr {$core_margin_y + [snap [expr {$die_height - $edge_margin - $part_height - $core_margin_y}] $row_height down]}]
foreach inst $partitions {
    if {![regexp {^u_part(\d)$} [$inst getName] -> index]} {
        utl::error FLW 36 "partition [$inst getName] has no u_partN name"
    }
    set x [expr {$first_x + $index * $part_pitch}]
    place_fixed $inst $x $part_y R0 $partition_halo
    set part_x($index) $x
}

set band_top [expr {$part_y - $partition_halo}]

# Cells stay in the band, except for the stream port buffers. Each partition
# takes its stream's port buffers in a bay of rows at the north end of the
# margin or channel beside it (stream_bay_sides), between the partitions'
# halos. The bay ends stream_bay_clear below the partitions' top, under the
# last TopMetal2 VDD strap that the channel's TopMetal1 pair reaches, so that
# its rails meet both straps of the pair. Global placement keeps out of the
# bays, while legalization may use them. The channels hold no other rows:
# the riser and its closure take their lower part.
set band_top_units [expr {round($band_top * $units)}]
set die_box  [$block getDieArea]
set core_box [$block getCoreArea]
set part_top [expr {$part_y + $part_height}]
set bay_top  [expr {$core_margin_y + [snap [expr {$part_top - $stream_bay_clear - $core_margin_y}] $row_height down]}]
set bay_low  [expr {$bay_top - [snap $stream_bay_height $row_height up]}]
set bay_top_units [expr {round($bay_top * $units)}]
set bay_low_units [expr {round($bay_low * $units)}]
set bay_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $band_top_units} continue
    if {[$box yMin] >= $bay_low_units && [$box yMax] <= $bay_top_units} {
        lappend bay_rows [list [$box yMin] [$row getOrient] [$row getSite]]
    }
    odb::dbRow_destroy $row
}

set site_units [expr {round($site_width * $units)}]
set halo_units [expr {round($partition_halo * $units)}]
set core_x0 [$core_box xMin]
set blocked_x0 [$die_box xMin]
foreach index [lsort -integer [array names part_x]] {
    set box [[$block findInst u_part$index] getBBox]
    set side [lindex $stream_bay_sides $index]
    if {$side eq "west"} {
        set x0 [expr {$index == 0 ? $core_x0 : [[[$block findInst u_part[expr {$index - 1}]] getBBox] xMax] + $halo_units}]
        set x1 [expr {[$box xMin] - $halo_units}]
    } else {
        set x0 [expr {[$box xMax] + $halo_units}]
        set x1 [expr {$index == $partition_count - 1 ? [$core_box xMax] : [[[$block findInst u_part[expr {$index + 1}]] getBBox] xMin] - $halo_units}]
    }
    set x0 [expr {$core_x0 + ($x0 - $core_x0 + $site_units - 1) / $site_units * $site_units}]
    set x1 [expr {$core_x0 + ($x1 - $core_x0) / $site_units * $site_units}]
    set count 0
    foreach entry $bay_rows {
        lassign $entry y orient site
        odb::dbRow_create $block "STREAM_BAY_${index}_[incr count]" $site $x0 $y $orient HORIZONTAL \
            [expr {($x1 - $x0) / $site_units}] $site_units
    }
    set bay_box($index) [list $x0 $x1]
    utl::info FLW 73 [format "u_part%d stream bay: %d rows, x %.2f to %.2f, y %.2f to %.2f um" \
        $index $count [expr {$x0 / double($units)}] [expr {$x1 / double($units)}] $bay_low $bay_top]
}
if {[llength $bay_rows] == 0} {
    utl::error FLW 38 [format "no whole row between %.2f and %.2f um for the stream bays" $bay_low $bay_top]
}

# The clock bay: the top clock_bay_rows rows of the same band in the channel
# west of u_part2, where clk_smp enters, for the buffer that takes the port's
# net. Sign-off drives the clock port with sg13g2_buf_2
# (constraints/clock_driver.sdc), which can't drive the trunk down the channel
# (some 750 um of TopMetal1 and the root buffer, 0.12 pF) within the 0.3 ns
# clock-path slew limit at the slow corner.
set x0 [expr {[[[$block findInst u_part1] getBBox] xMax] + $halo_units}]
set x1 [expr {[[[$block findInst u_part2] getBBox] xMin] - $halo_units}]
set x0 [expr {$core_x0 + ($x0 - $core_x0 + $site_units - 1) / $site_units * $site_units}]
set x1 [expr {$core_x0 + ($x1 - $core_x0) / $site_units * $site_units}]
set count 0
foreach entry [lrange [lsort -integer -decreasing -index 0 $bay_rows] 0 [expr {$clock_bay_rows - 1}]] {
    lassign $entry y orient site
    odb::dbRow_create $block "CLOCK_BAY_[incr count]" $site $x0 $y $orient HORIZONTAL \
        [expr {($x1 - $x0) / $site_units}] $site_units
}
if {$count != $clock_bay_rows} {
    utl::error FLW 216 "the clock bay has $count of $clock_bay_rows rows"
}
lappend bay_edges [list $x0 $x1]
utl::info FLW 217 [format "clock bay: %d rows, x %.2f to %.2f um, top at y %.2f um" \
    $count [expr {$x0 / double($units)}] [expr {$x1 / double($units)}] $bay_top]

# Hard blockages above the band around the bays, soft ones on the bays
odb::dbBlockage_create $block 0 $band_top_units [$die_box xMax] $bay_low_units
odb::dbBlockage_create $block 0 $bay_top_units [$die_box xMax] [$die_box yMax]
foreach index [lsort -integer [array names bay_box]] {
    lassign $bay_box($index) x0 x1
    lappend bay_edges [list $x0 $x1]
}
set west [$die_box xMin]
foreach edge [lsort -integer -index 0 $bay_edges] {
    lassign $edge x0 x1
    if {$x0 > $west} {
        odb::dbBlockage_create $block $west $bay_low_units $x0 $bay_top_units
    }
    [odb::dbBlockage_create $block $x0 $bay_low_units $x1 $bay_top_units] setSoft
    set west $x1
}
if {$west < [$die_box xMax]} {
    odb::dbBlockage_create $block $west $bay_low_units [$die_box xMax] $bay_top_units
}

# TopMetal1 straps would end as loose stubs between a partition and the north
# edge, so that strip is kept free of them
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst $partitions {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMax] [$box xMax] [$die_box yMax]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock]} {
        set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($units * $units)}]
    }
}
utl::info FLW 70 [format "die %.2f x %.2f um (%.3f:1), channel %.2f um, band core %.2f um high" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$part_pitch - $part_width}] \
    [expr {$band_top - $core_margin_y}]]
utl::info FLW 71 [format "top cells %.0f um2 without buffers" $cell_area]

# -----------------------------------------------------------------------------
# Table SRAMs
# -----------------------------------------------------------------------------

# One row along the south edge in MX, pins north, two each side of the
# central column
set centre  [expr {$die_width / 2.0}]
set half    [expr {$centre_column / 2.0}]
set table_y [expr {$core_margin_y + [snap $sram_halo $row_height up]}]
set snap_x  {{value mode} {
    expr {$::core_margin_x + [snap [expr {$value - $::core_margin_x}] $::site_width $mode]}
}}
set table_x(1) [apply $snap_x [expr {$centre - $half - $table_width}] down]
set table_x(0) [apply $snap_x [expr {$table_x(1) - 2 * $sram_halo - $table_width}] down]
set table_x(2) [apply $snap_x [expr {$centre + $half}] up]
set table_x(3) [apply $snap_x [expr {$table_x(2) + $table_width + 2 * $sram_halo}] up]

foreach inst $tables {
    if {![regexp {u_table(\d)} [$inst getName] -> index]} {
        utl::error FLW 37 "table SRAM [$inst getName] has no u_tableN name"
    }
    place_fixed $inst $table_x($index) $table_y MX $sram_halo
    utl::info FLW 72 [format "u_table%d at %.2f %.2f MX" $index $table_x($index) $table_y]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set south_pins [get_ports {host_* alarm rst_smp_n rst_host_n clk_host scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south_pins \
    -region bottom:[expr {$centre - $half + 10}]-[expr {$centre + $half - 10}]

# Each stream enters above its partition's end nearest its bay
for {set index 0} {$index < $partition_count} {incr index} {
    if {[lindex $stream_bay_sides $index] eq "west"} {
        set from $part_x($index)
        set to   [expr {$part_x($index) + $stream_port_span}]
    } else {
        set from [expr {$part_x($index) + $part_width - $stream_port_span}]
        set to   [expr {$part_x($index) + $part_width}]
    }
    set_io_pin_constraint -pin_names [get_ports sym${index}_*] -region top:$from-$to
}

# clk_smp enters between u_part1 and u_part2, where its TopMetal1 trunk runs
# down the channel to the band. The channel's supply pair stands at its
# centre, so the pin takes the first track west of the pair that keeps a
# double-width trunk at double spacing from it.
set channel_centre [expr {$part_x(2) - ($part_pitch - $part_width) / 2.0}]
set trunk_offset   [expr {$pair_spacing / 2.0 + 2.2 + 2 * 1.64 + 1.64}]
set clock_x [expr {1.64 + 3.28 * floor(($channel_centre - $trunk_offset - 1.64) / 3.28)}]
place_pin -pin_name $clock_port -layer $clock_pin_layer \
    -location [list $clock_x $die_height] -pin_size {1.64 1.64} -force_to_die_boundary

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
