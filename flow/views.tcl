# =============================================================================
# views.tcl
# Routed level's abstract, timing models and constraints
# =============================================================================

# One corner per session: with several loaded, every model took the slow
# corner's clock-to-output and hid hold misses at the top. The constraints
# leave the clock port undriven, because a driver there counts into every arc.
source flow/load.tcl
set role $::env(ROLE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$out/views"}]
set partition_views $partition_final_views
read_stage $stage $role
set ::clock_tree_built 1
read_constraints $role $mode
read_spef $out/${stage}_$role.spef
file mkdir $views

# Constraints with every long-life value and port budget resolved
write_sdc -no_timestamp $views/${design}_${mode}_$role.sdc

# Models and abstract from the functional mode
if {$mode eq "func"} {
    write_timing_model -library_name ${design}_$role -cell_name $design $views/${design}_$role.lib
    if {$role eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
        write_sdc -no_timestamp $views/$design.sdc
    }
}

# Clock latency inside the partition
# The top gives its own registers this delay beyond the partition's pin. The
# timing model folds the latency into its arcs, so the top can't read it there.
# The SRAMs' tied BIST clocks have no arrival and are left out.
if {$mode eq "func" && $level eq "xpi_part"} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock clk_smp] -filter "is_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > -1e6 && $arrival < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] < 1000} {
        utl::error FLW 120 "only [llength $arrivals] clk_smp sinks with an arrival"
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set latency [open $views/${design}_latency_$role.tcl w]
    puts $latency "# Written by flow/views.tcl from the routed partition: clk_smp latency (ns)"
    puts $latency [format "set partition_latency(min)   %.4f" [lindex $arrivals 0]]
    puts $latency [format "set partition_latency(mean)  %.4f" $mean]
    puts $latency [format "set partition_latency(max)   %.4f" [lindex $arrivals end]]
    puts $latency [format "set partition_latency(sinks) %d" [llength $arrivals]]
    close $latency
    utl::info FLW 121 [format "clk_smp latency %.3f to %.3f ns, mean %.3f, over %d sinks" \
        [lindex $arrivals 0] [lindex $arrivals end] $mean [llength $arrivals]]
}
