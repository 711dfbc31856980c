# =============================================================================
# place.tcl
# Placement, scan stitching and design repair
# =============================================================================

source flow/load.tcl
read_stage pdn slow
read_constraints slow
set_parasitic_estimates
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $dont_use_cells

# The SDC holds scan_en and test_mode by case analysis, and repair leaves
# such nets alone. They are freed here so that their fanout gets buffered and
# shift paths are repaired. The reports read the SDC as written.
unset_case_analysis [get_ports {scan_en test_mode}]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -density $place_density -pad_left 1 -pad_right 1 {*}$global_place_args

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source flow/stitch.tcl

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

# One tie cell per load instead of one per design
repair_tie_fanout -separation 5 [get_lib_pins */[join $tie_high /]]
repair_tie_fanout -separation 5 [get_lib_pins */[join $tie_low /]]

# A buffer at every port, so that no port meets logic directly. Buffers of
# four times the drive here overflowed the global route in the south gap.
buffer_ports -inputs -outputs

# The stream ports on the top's north edge keep their port buffers. Each
# goes into the bay of rows at the north end of the channel or margin beside
# its ports (xpi_top_floorplan.tcl), at the drive of stream_port_buffer for
# the run along the north strip to the partition's pins. Both nets are then
# held from repair, whose buffers would land in the band, 700 um south.
set stream_buffers {}
if {[info exists stream_port_pattern]} {
    set block [ord::get_db_block]
    set stream_master [[ord::get_db] findMaster $stream_port_buffer]
    foreach row [$block getRows] {
        if {[regexp {^STREAM_BAY_(\d+)_} [$row getName] -> index]} {
            set box [$row getBBox]
            if {![info exists bay($index)]} {
                set bay($index) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lassign $bay($index) x0 y0 x1 y1
            set bay($index) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    foreach bterm [$block getBTerms] {
        if {![string match $stream_port_pattern [$bterm getName]]} continue
        set net [$bterm getNet]

        # Timing-driven placement may already have buffered the net, so the
        # chain of buffers to the partition is walked. The first one stays as
        # the port buffer, and the rest are taken out.
        set chain {}
        set current $net
        set parts {}
        while {[llength $chain] < 8} {
            set loads {}
            foreach iterm [$current getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            if {[[$inst getMaster] isBlock]} {
                regexp {(\d+)$} [$inst getName] -> index
                set parts [list $index]
                break
            }
            if {![string match *buf* [[$inst getMaster] getName]]} break
            lappend chain $inst
            set current [[$inst findITerm X] getNet]
        }
        if {[llength $chain] == 0 || [llength $parts] != 1 || ![info exists bay([lindex $parts 0])]} {
            utl::error FLW 47 "stream port [$bterm getName] reaches no partition with a bay through a buffer chain"
        }
        set buffer [lindex $chain 0]
        set buffered [[$buffer findITerm X] getNet]
        foreach extra [lrange $chain 1 end] {
            set output [[$extra findITerm X] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $buffered
                }
            }
            odb::dbInst_destroy $extra
            odb::dbNet_destroy $output
        }
        lassign $bay([lindex $parts 0]) x0 y0 x1 y1
        $buffer swapMaster $stream_master
        $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $net setDoNotTouch 1
        $buffered setDoNotTouch 1
        lappend stream_buffers $buffer
    }
    utl::info FLW 45 "[llength $stream_buffers] stream port buffer(s) of $stream_port_buffer moved to their bays"
}

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint

# Antenna diodes held beside the input ports and the macros' inputs, FIXED
# ahead of legalization and joined at global route (diodes.tcl)
source flow/diodes.tcl
hold_diodes

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental
optimize_mirroring
check_placement -verbose

# Later legalization moves the cells dropped beside a stream port buffer,
# not the buffer
foreach buffer $stream_buffers {
    $buffer setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

report_design_area
write_db  $out/place.odb
write_def $out/place.def
