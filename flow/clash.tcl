# =============================================================================
# clash.tcl
# Other nets held clear of the fixed trunk wires, in a session of its own
# =============================================================================

# Run by make after the ECO stage, on the repaired database that the spare
# stage starts from, and after the spare stage, on the final one. Each round
# is a session of its own, since the router's checker finds a net against a
# fixed trunk wire only in a session that reads the database afresh
# (trunk_clash.tcl). A round that finds nothing to move or route again
# writes nothing and reports FLW-0187; one that changes the layout writes
# the stage's database and DEF again (and at the final stage its netlist),
# and make runs another round to check it. Once a round has changed the
# layout, make extracts the stage's parasitics in a session that does
# nothing else (CLASH_EXTRACT): in trial B3 the extraction crashed (heap
# corruption, signal 6) in the session of a round that had routed.

source flow/load.tcl
source flow/extract.tcl
source flow/trunk_route.tcl
source flow/diodes.tcl
source flow/trunk_clash.tcl

set stage $::env(CLASH_STAGE)
if {$stage ni {repaired final}} {
    utl::error FLW 188 "CLASH_STAGE must be repaired or final, not $stage"
}
read_stage $stage slow
if {[info exists ::env(CLASH_EXTRACT)]} {
    write_corner_spefs $stage
    utl::info FLW 186 "$stage parasitics extracted again"
    exit 0
}
set round $::env(CLASH_ROUND)
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
    -clock $clock_layer_bottom-$signal_layer_top

# The spare stage's fill takes a prefix of its own (spare.tcl)
set fill_prefix [expr {$stage eq "final" ? $spare_fill_prefix : ""}]
lassign [clear_trunk_clashes $out/${stage}_trunk_clashes_$round $out/${stage}_clash_violations_$round.rpt \
    $fill_prefix] found changed
if {$changed == 0} {
    utl::info FLW 187 "round $round: no net to move or route again against the fixed trunk wires; $found violations against them, none on a signal net or a cell pin"
    exit 0
}

set violations 0
set report [open $out/${stage}_clash_violations_$round.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
utl::info FLW 189 "round $round: $changed cells and nets changed, $violations routing violations after the route"
check_antennas -report_file $out/${stage}_clash_antennas_$round.rpt

write_db  $out/$stage.odb
write_def $out/$stage.def
if {$stage eq "final"} {
    write_verilog -remove_cells [list {*}$filler_cells] $out/final.v
}
