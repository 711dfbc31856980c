# =============================================================================
# flat_timing.tcl
# Flat timing of the top and partitions, one corner
# =============================================================================

set skew_target 0.7
set partitions  {u_part0 u_part1 u_part2 u_part3}

foreach name {MODE ROLE} {
    if {![info exists ::env($name)]} {
        set ::env($name) ""
    }
}
set label "flat timing $::env(MODE) $::env(ROLE)"

proc fail {reason} {
    puts "FAIL $::label: cannot run, $reason"
    exit 1
}

foreach name {MODE ROLE TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(MODE)
set role $::env(ROLE)
foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF} {
    if {![file isfile $::env($name)]} {
        fail "$name $::env($name) is missing"
    }
}
if {$mode ni {func shift} || $role ni {slow fast}} {
    fail "mode $mode or corner $role is unknown"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The settings loop over corner roles, so the session's role is set again
source flow/settings_common.tcl
set role $::env(ROLE)
foreach lib $liberty($role) {
    if {![file isfile $lib]} {
        fail "$lib is missing"
    }
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PART_NETLIST)
if {![link_design xpi_top]} {
    fail "xpi_top does not link"
}
foreach part $partitions {
    if {[get_cells -quiet $part] eq "" || [get_property [get_cells $part] is_hierarchical] != 1} {
        fail "$part is not linked to the partition netlist"
    }
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

proc read_parasitics {} {
    global partitions
    if {![read_spef $::env(TOP_SPEF)]} {
        fail "$::env(TOP_SPEF) was not read"
    }
    foreach part $partitions {
        if {![read_spef -path $part $::env(PART_SPEF)]} {
            fail "$::env(PART_SPEF) was not read for $part"
        }
    }
}

# The SDC places port budgets from the mean clock arrival, so parasitics come
# first. Loads set by the SDC are timed wrongly until the SPEF is read again.
read_parasitics
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
# EXTRA_SDC, for the self-test, adds a file after them
set sdc_files [list constraints/xpi_top/$mode.sdc constraints/clock_driver.sdc]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    lappend sdc_files $::env(EXTRA_SDC)
}
foreach sdc $sdc_files {
    if {[catch {read_sdc $sdc} message]} {
        fail "$sdc: $message"
    }
}
read_parasitics
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Every net with a load must have parasitics. Unloaded SRAM outputs and
# unused input bits have none in any SPEF.
proc loads_of {name} {
    set net [get_nets -quiet $name]
    if {[string match */* $name] || $net eq ""} {
        set net [get_nets -of_objects [get_pins $name]]
    }
    return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
    set name [lindex $line 0]
    if {$name ne "" && $name ne "Found" && [loads_of $name] > 0} {
        lappend bare $name
    }
}

# -----------------------------------------------------------------------------
# Setup and hold
# -----------------------------------------------------------------------------

file mkdir $::env(REPORTS)
set prefix $::env(REPORTS)/flat_${mode}_$role
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > ${prefix}_hold.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# -----------------------------------------------------------------------------
# Slew and capacitance
# -----------------------------------------------------------------------------

# Against the SDC's limits, the clock-path limit among them, with sign-off's
# drivers on the clock ports
report_check_types -max_slew -max_capacitance -violators -digits 3 > ${prefix}_electrical.rpt
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
if {![string is integer -strict $slew_misses] || ![string is integer -strict $cap_misses]} {
    fail "slew or capacitance misses could not be counted"
}

# -----------------------------------------------------------------------------
# Slew along the clock networks
# -----------------------------------------------------------------------------

# The check above holds the SDC's clock-path limit only at the registers'
# clock pins: it reads the partitions' clock pins and the clock gates'
# outputs against the data limit, and it does not judge the clock ports or
# the inputs of the tree's buffers. So every pin of each clock's network,
# from its source port through buffers, inverters, delay cells and clock
# gates to the registers, SRAMs and diodes, within the partitions too, is
# held here to the limit that the SDC sets on clock paths.
# The SDC takes the limit from the long-life record, read here the same way
if {[catch {source [file join $longlife_dir longlife.tcl]} message] ||
    ![info exists longlife(max_transition_clock)]} {
    fail "no clock-path slew limit in [file join $longlife_dir longlife.tcl]"
}
set clock_limit $longlife(max_transition_clock)
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
proc pin_slew {object} {
    set slew 0.0
    foreach edge {rise fall} {
        set value [get_property $object slew_max_$edge]
        if {![string is double -strict $value]} {
            fail "[get_full_name $object] has no $edge slew"
        }
        set slew [expr {max($slew, $value)}]
    }
    return $slew
}
set clock_pins [dict create]
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        dict set clock_pins $name [pin_slew $source]
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            fail "clock source $name has no net"
        }
        lappend nets $net
    }
}
set walked [dict create]
while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $walked [get_full_name $net]]} continue
    dict set walked [get_full_name $net] 1
    # The pins of the whole flat net, across the partitions' boundaries
    set connected {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![get_property $pin is_hierarchical]} {
            lappend connected $pin
        }
    }
    $iterator finish
    foreach pin $connected {
        set name [get_full_name $pin]
        if {[dict exists $clock_pins $name]} continue
        dict set clock_pins $name [pin_slew $pin]
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set ref [get_property $cell ref_name]
        if {[dict exists $registers [get_full_name $cell]] && ![string match *lgcp* $ref]} continue
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne "" && $next ne "NULL"} {
                lappend nets $next
            }
        }
    }
}
set clock_over {}
dict for {name slew} $clock_pins {
    if {$slew > $clock_limit} {
        lappend clock_over [list $slew $name]
    }
}
set clock_over [lsort -real -decreasing -index 0 $clock_over]
set clock_file [open ${prefix}_clock_slew.rpt w]
puts $clock_file [format "Slew (ns) along the clock networks, %d pins against the clock-path limit of %.3f ns" \
    [dict size $clock_pins] $clock_limit]
puts $clock_file "[llength $clock_over] pins over"
foreach entry [lrange $clock_over 0 19] {
    puts $clock_file [format "%8.4f  %s" {*}$entry]
}
set slowest [lindex [lsort -real -decreasing -index 1 [lmap {name slew} $clock_pins {list $name $slew}]] 0]
puts $clock_file [format "slowest %s at %.4f ns" {*}$slowest]
close $clock_file
if {[dict size $clock_pins] < 1000} {
    fail "the clock networks reach only [dict size $clock_pins] pins"
}

# -----------------------------------------------------------------------------
# clk_smp skew across the hierarchy
# -----------------------------------------------------------------------------

# Registers and SRAM clock pins of the top and of every partition. The clock
# gates' own latches are left out, because they are no sinks of the tree.
# The SRAMs' Liberty makes them registers too, so pins are kept by name.
# Skew is taken on late arrivals alone, so that the derates, which setup and
# hold already carry, are not counted again.
set sinks [dict create]
foreach pin [all_registers -clock_pins -clock clk_smp] {
    if {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set sinks [get_full_name $pin] $pin
    }
}
set srams 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[regexp {^[AB]_CLK$} [get_property $pin lib_pin_name]]} {
            dict set sinks [get_full_name $pin] $pin
            incr srams
        }
    }
}

set skew_file [open ${prefix}_skew.rpt w]
puts $skew_file "clk_smp late rise arrival (ns) at every sink, earliest and latest"
set arrivals {}
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "$name has no clk_smp arrival"
    }
    lappend arrivals [list $arrival $name]
}
if {$srams != 36 || [llength $arrivals] < 1000} {
    fail "found $srams SRAM clock pins and [llength $arrivals] clk_smp sinks"
}
set arrivals [lsort -real -index 0 $arrivals]
foreach entry [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
    puts $skew_file [format "%8.3f  %s" {*}$entry]
}
set earliest [lindex $arrivals 0]
set latest   [lindex $arrivals end]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
close $skew_file

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set figures [format "setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses, %d of %d clock-network pins over %.3f ns (slowest %s at %.4f ns), clk_smp skew %.3f ns over %d sinks (%s to %s), target %.1f ns" \
    $setup $hold $slew_misses $cap_misses [llength $clock_over] [dict size $clock_pins] $clock_limit {*}$slowest \
    $skew [llength $arrivals] [lindex $earliest 1] [lindex $latest 1] $skew_target]
if {[llength $bare] > 0} {
    append figures "; [llength $bare] loaded nets without parasitics ([join [lrange $bare 0 2] {, }])"
}
set verdict [expr {$setup >= 0 && $hold >= 0 && $slew_misses == 0 && $cap_misses == 0 && [llength $clock_over] == 0 &&
    $skew <= $skew_target &&
    [llength $bare] == 0 ? "PASS" : "FAIL"}]
puts "$verdict $label: $figures"
if {$verdict ne "PASS"} {
    exit 1
}
