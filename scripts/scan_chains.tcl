# =============================================================================
# scan_chains.tcl
# Scan chains traced port to port in a routed database
# =============================================================================

# Run as LEVEL=<level> DATABASE=<odb or def> OUT=<folder> openroad -exit.
# The last line is the verdict, and a session that ends without it counts
# as failed. The chain report and the order are written on a pass only.

set level $::env(LEVEL)
source flow/settings_common.tcl
source flow/settings_$level.tcl

proc verdict {status text} {
    puts "$status scan chains $::level: $text"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

foreach name {DATABASE OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict FAIL "cannot run, $name is not set"
    }
}
set database $::env(DATABASE)
set stem [file rootname [file tail $database]]
set report_file $::env(OUT)/${stem}_scan_chains.rpt
set order_file  $::env(OUT)/${stem}_scan_order.csv
file delete $report_file $order_file

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

# A DEF is read on the kit's LEFs, which is how the self-test feeds it
if {![file exists $database]} {
    verdict FAIL "cannot run, $database is missing"
}
if {[file extension $database] eq ".def"} {
    set lefs [list $tech_lef $cell_lef {*}$sram_lefs]
    if {$level eq "xpi_top"} {
        lappend lefs $partition_final_views/xpi_part.lef
    }
    set reading {
        foreach lef $lefs {
            read_lef $lef
        }
        read_def $database
    }
} else {
    set reading {read_db $database}
}
if {[catch $reading message]} {
    verdict FAIL "cannot run, $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    verdict FAIL "cannot run, $database holds no block"
}

# -----------------------------------------------------------------------------
# Cell kinds
# -----------------------------------------------------------------------------

# Buffers, inverters and delay cells: one signal input, one output
array set through {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set inputs {}
        set outputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            switch [$mterm getIoType] {
                INPUT  { lappend inputs [$mterm getName] }
                OUTPUT { lappend outputs [$mterm getName] }
            }
        }
        if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![$master isBlock]} {
            set through([$master getName]) [list [lindex $inputs 0] [lindex $outputs 0]]
        }
    }
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# -----------------------------------------------------------------------------
# Net walk
# -----------------------------------------------------------------------------

# Scan ends that a net reaches through buffers, inverters and delay cells:
# flop SCD pins, a block's scan_in pins and scan_out ports. Other loads are
# functional and end the walk.
proc scan_ends {nets} {
    set ends {}
    set pending $nets
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                lappend ends [list port $index $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                    lappend ends [list block $index $inst]
                }
            } elseif {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend ends [list flop $pin $inst]
            } elseif {[info exists ::through([$master getName])]} {
                set output [lindex $::through([$master getName]) 1]
                lappend pending [[$inst findITerm $output] getNet]
            }
        }
    }
    return $ends
}

proc end_text {end} {
    lassign $end kind detail object
    switch $kind {
        port  { return [$object getName] }
        block { return "[$object getName]/scan_in\[$detail\]" }
        flop  { return "[$object getName]/SCD" }
    }
}

# Walk back from a clock pin through buffers, inverters and clock gates
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driving [$driver getInst]
        set master [[$driving getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set net [[$driving findITerm CLK] getNet]
        } elseif {[info exists ::through($master)]} {
            set net [[$driving findITerm [lindex $::through($master) 0]] getNet]
        } else {
            break
        }
    }
    return "-"
}

# -----------------------------------------------------------------------------
# Chains from the scan inputs
# -----------------------------------------------------------------------------

set faults {}
set chains {}
array set member {}
array set block_chains {}
array set block_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
    verdict FAIL "cannot run, $database has no scan_in port"
}

foreach chain $chains {
    set flops {}
    set nets [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set from "scan_in\[$chain\]"
    while {1} {
        set ends [scan_ends $nets]
        if {[llength $ends] == 0} {
            lappend faults "chain $chain: $from reaches no SCD and no scan_out port"
            break
        }
        if {[llength $ends] > 1} {
            lappend faults "chain $chain: $from branches to [join [lmap end $ends {end_text $end}] {, }]"
            break
        }
        lassign [lindex $ends 0] kind detail object
        if {$kind eq "port"} {
            if {$detail != $chain} {
                lappend faults "chain $chain: ends at scan_out\[$detail\]"
            }
            break
        }

        # A partition's chain is passed through its block, pin for pin
        if {$kind eq "block"} {
            set pin "[$object getName]/scan_in\[$detail\]"
            if {[llength $flops] > 0 || [info exists block_chains($chain)] || [info exists block_pins($pin)]} {
                lappend faults "chain $chain: $from leads into $pin, which must take a scan input alone"
                break
            }
            set block_pins($pin) $chain
            set block_chains($chain) "[$object getName] chain $detail"
            set from "[$object getName]/scan_out\[$detail\]"
            set iterm [$object findITerm "scan_out\[$detail\]"]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                lappend faults "chain $chain: $from is not connected"
                break
            }
            set nets [$iterm getNet]
            continue
        }

        set name [$object getName]
        if {[info exists member($name)]} {
            lappend faults "chain $chain: loops back to $name, already in chain $member($name)"
            break
        }
        set member($name) $chain
        lappend flops $object
        set from "$name output"
        set nets {}
        foreach output {Q Q_N} {
            set iterm [$object findITerm $output]
            if {$iterm ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set chain_flops($chain) $flops
}

# -----------------------------------------------------------------------------
# Scan flops that no chain reaches
# -----------------------------------------------------------------------------

# An unused spare keeps SCD on its group's tie cell
proc on_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

set spares 0
set stranded 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [info exists member([$inst getName])]} continue
    set iterm [$inst findITerm SCD]
    if {[string match $spare_prefix* [$inst getName]] && [on_tie $iterm]} {
        incr spares
        continue
    }
    incr stranded
    if {$stranded <= 10} {
        set net [$iterm getNet]
        lappend faults "[$inst getName]/SCD on [expr {$net eq "NULL" ? "no net" : [$net getName]}] is reached by no chain"
    }
}
if {$stranded > 10} {
    lappend faults "[expr {$stranded - 10}] more scan flops reached by no chain"
}

# -----------------------------------------------------------------------------
# Clocks and report rows
# -----------------------------------------------------------------------------

set rows {}
set own 0
foreach chain $chains {
    if {[info exists block_chains($chain)]} {
        puts "chain $chain: through $block_chains($chain)"
        continue
    }
    set flops $chain_flops($chain)
    if {[llength $flops] == 0} {
        if {[lsearch -glob $faults "chain $chain:*"] < 0} {
            lappend faults "chain $chain: holds no flop"
        }
        continue
    }
    set clocks [lsort -unique [lmap flop $flops {clock_root $flop}]]
    if {[llength $clocks] != 1 || $clocks eq "-"} {
        lappend faults "chain $chain: clocked from [join $clocks {, }], not from one clock port"
    }
    set first [[lindex $flops 0] getName]
    set last  [[lindex $flops end] getName]
    lappend rows [format "%-6d %-9s %6d  %-40s %s" $chain [join $clocks ,] [llength $flops] $first $last]
    puts [lindex $rows end]
    incr own [llength $flops]
}

set summary "[llength $rows] own chains, $own flops, [array size block_chains] passed through blocks, $spares unused spare flops"
foreach fault [lrange $faults 0 19] {
    puts "fault: $fault"
}
if {[llength $faults] > 0} {
    verdict FAIL "[llength $faults] fault(s); $summary"
}

# -----------------------------------------------------------------------------
# Chain report and order
# -----------------------------------------------------------------------------

file mkdir $::env(OUT)
set file [open $report_file.new w]
puts $file [format "%-6s %-9s %6s  %-40s %s" chain clock flops first last]
foreach row $rows {
    puts $file $row
}
close $file

set file [open $order_file.new w]
puts $file "# Scan chain order of $level, written by scripts/scan_chains.tcl from the routed database. Position 1 follows scan_in. Do not edit."
puts $file "chain,position,instance"
foreach chain $chains {
    if {[info exists block_chains($chain)]} continue
    set position 0
    foreach flop $chain_flops($chain) {
        puts $file "$chain,[incr position],[$flop getName]"
    }
}
close $file

file rename -force $report_file.new $report_file
file rename -force $order_file.new $order_file
verdict PASS "$summary; $report_file, $order_file"
