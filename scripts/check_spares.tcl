# =============================================================================
# check_spares.tcl
# Spare inventory and spare check on a routed database
# =============================================================================

# Run as LEVEL=<level> [DATABASE=<odb>] [INVENTORY=<csv>] openroad -exit.
# Writes the inventory (one row for each spare and tie cell: instance, cell,
# place, group and tie net of each input) and fails when a spare has an
# input that is not on a tie cell of its group, an output with a load, a
# place in a scan chain, or when a cell of the level's own logic lies further
# than the pitch from a spare of each kind of a full group. The last line is
# the verdict; a session that ends without it counts as failed.

set level $::env(LEVEL)
source flow/settings_common.tcl
source flow/settings_$level.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/final.odb"}]
set inventory [expr {[info exists ::env(INVENTORY)] ? $::env(INVENTORY) : ""}]

proc verdict {status text} {
    puts "$status spares $::level: $text"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

if {![file exists $database]} {
    verdict FAIL "cannot run, $database is missing"
}
if {[catch {read_db $database} message]} {
    verdict FAIL "cannot run, $database: $message"
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# -----------------------------------------------------------------------------
# Spares and their groups
# -----------------------------------------------------------------------------

set tie_master [lindex $spare_tie 0]
set tie_pin    [lindex $spare_tie 1]
set faults {}
set kinds {}
foreach {master count} $spare_recipe(standard) {
    lappend kinds $master
}
array set group_kinds {}
set spares {}
set ties {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} continue
    if {![regexp "^${spare_prefix}g(\\d+)_" $name -> group]} {
        lappend faults "$name: no group in its name"
        continue
    }
    if {![$inst isDoNotTouch]} {
        lappend faults "$name: not dont_touch"
    }
    set master [[$inst getMaster] getName]
    if {$master eq $tie_master} {
        lappend ties [list $inst $group]
    } else {
        lappend spares [list $inst $group]
        lappend group_kinds($group) $master
    }
}
if {[llength $spares] == 0} {
    verdict FAIL "no spare cell named $spare_prefix* in $database"
}

# Whether a net is driven by a tie cell of the group and reaches only
# inputs of that group's spares
proc tie_of_group {net group} {
    global spare_prefix tie_master tie_pin
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp "^${spare_prefix}g(\\d+)_" [$inst getName] -> other] || $other != $group} {
            return 0
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            if {[[$inst getMaster] getName] ne $tie_master || [[$iterm getMTerm] getName] ne $tie_pin} {
                return 0
            }
            incr drivers
        }
    }
    return [expr {$drivers == 1}]
}

set rows {}
set area 0.0
set scan_pins {SCD SCE}
foreach item $spares {
    lassign $item inst group
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set tied {}
    set diode [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {$diode} {
            # A spare diode waits unconnected for a metal change
            if {$net ne "NULL"} {
                lappend faults "$name: diode on [$net getName]"
            }
            lappend tied "$pin=-"
        } elseif {[$mterm getIoType] eq "INPUT"} {
            if {![tie_of_group $net $group]} {
                set what [expr {$net eq "NULL" ? "unconnected" : "on [$net getName]"}]
                if {$pin in $scan_pins && [string match sg13g2_sdf* $master] && $net ne "NULL"} {
                    lappend faults "$name: in a scan chain, $pin $what"
                } else {
                    lappend faults "$name: input $pin not tied, $what"
                }
            }
            lappend tied "$pin=[expr {$net eq {NULL} ? {-} : [$net getName]}]"
        } elseif {$net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads > 0} {
                if {[string match sg13g2_sdf* $master]} {
                    lappend faults "$name: in a scan chain or loaded, $pin drives [$net getName] with $loads load(s)"
                } else {
                    lappend faults "$name: output $pin drives [$net getName] with $loads load(s)"
                }
            }
        }
    }
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY] / $units / $units}]
    lappend rows [list $name $master [format %.2f [expr {[$box xMin] / $units}]] \
        [format %.2f [expr {[$box yMin] / $units}]] $group [join $tied " "]]
}
foreach item $ties {
    lassign $item inst group
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net eq "NULL" || ![tie_of_group $net $group]} {
        lappend faults "[$inst getName]: its net reaches beyond group $group"
    }
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY] / $units / $units}]
    lappend rows [list [$inst getName] [[$inst getMaster] getName] [format %.2f [expr {[$box xMin] / $units}]] \
        [format %.2f [expr {[$box yMin] / $units}]] $group "$tie_pin=[expr {$net eq {NULL} ? {-} : [$net getName]}]"]
}

if {$inventory ne ""} {
    file mkdir [file dirname $inventory]
    set file [open $inventory w]
    puts $file "# Spare inventory of $level, written by scripts/check_spares.tcl from the routed database. Do not edit."
    puts $file "instance,cell,x_um,y_um,group,tie_nets"
    foreach row [lsort -index 0 -dictionary $rows] {
        puts $file [join $row ,]
    }
    close $file
}

# -----------------------------------------------------------------------------
# Pitch: a spare of each kind of a full group within spare_pitch um of every
# own cell, outline to outline
# -----------------------------------------------------------------------------

set full {}
foreach group [array names group_kinds] {
    set missing {}
    foreach kind $kinds {
        if {$kind ni $group_kinds($group)} {
            lappend missing $kind
        }
    }
    if {[llength $missing] == 0} {
        lappend full $group
    }
}
# Outlines by kind in buckets of the pitch and the largest cells' size, so
# that any outline within the pitch of a cell lies in the 3 x 3 buckets
# around the cell's own
set bucket [expr {$spare_pitch + 40.0}]
array set outlines {}
foreach item $spares {
    lassign $item inst group
    if {$group ni $full} continue
    set box [$inst getBBox]
    set key "[[$inst getMaster] getName],[expr {int([$box xMin] / $units / $bucket)}],[expr {int([$box yMin] / $units / $bucket)}]"
    lappend outlines($key) \
        [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

set exempt {}
foreach row [$block getRows] {
    foreach pattern $spare_exempt_rows {
        if {[string match $pattern [$row getName]]} {
            set box [$row getBBox]
            lappend exempt [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Distances beyond the buckets searched read as a bound
proc distance_text {value} {
    if {$value >= 1e8} {
        return [format "over %.0f um" $::bucket]
    }
    return [format "%.1f um" $value]
}

proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {hypot($dx, $dy)}]
}

set own 0
set left 0
set beyond 0
set exempt_beyond 0
set exempt_worst 0.0
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
    if {[string match $spare_prefix* [$inst getName]]} continue
    set box [$inst getBBox]
    set on_exempt 0
    foreach rect $exempt {
        lassign $rect x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            set on_exempt 1
            break
        }
    }
    if {$on_exempt} {
        incr left
    } else {
        incr own
    }
    set cell [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
    set far 0.0
    set ci [expr {int([lindex $cell 0] / $bucket)}]
    set cj [expr {int([lindex $cell 1] / $bucket)}]
    foreach kind $kinds {
        set near 1e9
        foreach di {0 -1 1} {
            foreach dj {0 -1 1} {
                set key "$kind,[expr {$ci + $di}],[expr {$cj + $dj}]"
                if {![info exists outlines($key)]} continue
                foreach rect $outlines($key) {
                    set near [expr {min($near, [gap $cell $rect])}]
                    if {$near <= $spare_pitch} break
                }
                if {$near <= $spare_pitch} break
            }
            if {$near <= $spare_pitch} break
        }
        set far [expr {max($far, $near)}]
        if {$far > $spare_pitch && !$on_exempt} break
    }
    if {$far > $spare_pitch && $on_exempt} {
        # Exempt cells are measured too, for the record
        incr exempt_beyond
        set exempt_worst [expr {max($exempt_worst, $far)}]
    } elseif {$far > $spare_pitch} {
        incr beyond
        if {$far > $worst} {
            set worst $far
            set worst_cell [$inst getName]
        }
    }
}
if {$beyond > 0} {
    lappend faults [format "%d own cells beyond %.0f um of a full group, worst %s at %s" $beyond $spare_pitch $worst_cell [distance_text $worst]]
}

set summary [format "%d spare and %d tie cells in %d groups, %d full, %.0f um2; %d own cells within %.0f um of every kind; %d on exempt rows, %d of them beyond it (worst %s)" \
    [llength $spares] [llength $ties] [llength [array names group_kinds]] [llength $full] $area [expr {$own - $beyond}] $spare_pitch \
    $left $exempt_beyond [distance_text $exempt_worst]]
foreach fault [lrange $faults 0 19] {
    puts "fault: $fault"
}
if {[llength $faults] > 0} {
    verdict FAIL "[llength $faults] fault(s); $summary"
}
verdict PASS $summary
