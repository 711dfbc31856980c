# =============================================================================
# report_timing.tcl
# Timing of one stage at one corner, in a session of its own
# =============================================================================

source flow/load.tcl
set role $::env(ROLE)
set stage $::env(STAGE)
read_stage $stage $role
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_constraints $role
if {$stage eq "final"} {
    read_spef $out/final_$role.spef
} else {
    set_parasitic_estimates
    if {$stage ne "place" && [info exists clock_wire_layer]} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
    estimate_parasitics -placement
}
check_constrained

set prefix $out/${stage}_$role

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > ${prefix}_setup_paths.rpt
report_checks -path_delay max -group_path_count 1 -format end > ${prefix}_setup_groups.rpt

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > ${prefix}_hold_paths.rpt
report_checks -path_delay min -group_path_count 1 -format end > ${prefix}_hold_groups.rpt

# -----------------------------------------------------------------------------
# Limits and summary
# -----------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt

set summary [open ${prefix}_summary.rpt w]
puts $summary [format "%-12s %s" stage $stage]
puts $summary [format "%-12s %s" corner $role]
puts $summary [format "%-12s %.3f" setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-12s %.3f" setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-12s %.3f" hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-12s %.3f" hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary [format "%-12s %d" slew_violations [sta::max_slew_violation_count]]
puts $summary [format "%-12s %d" cap_violations  [sta::max_capacitance_violation_count]]
puts $summary [format "%-12s %d" fanout_violations [sta::max_fanout_violation_count]]
close $summary
if {$stage ne "place"} {
    report_clock_skew -digits 3 > ${prefix}_skew.rpt
    report_clock_latency -digits 3 >> ${prefix}_skew.rpt
}
puts [read [open ${prefix}_summary.rpt]]
