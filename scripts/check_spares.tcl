# =============================================================================
# check_spares.tcl
# Spare inventory and spare check on a routed database
# =============================================================================

# Run as LEVEL=<level> [DATABASE=<odb>] [INVENTORY=<csv>] [PATCH=<csv>]
# openroad -exit. The last line is the verdict, and a session that ends
# without it counts as failed.

set level $::env(LEVEL)
source flow/settings_common.tcl
source flow/settings_$level.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/final.odb"}]
set inventory [expr {[info exists ::env(INVENTORY)] ? $::env(INVENTORY) : ""}]
set patch [expr {[info exists ::env(PATCH)] ? $::env(PATCH) : ""}]

proc verdict {status text} {
    puts "$status spares $::level: $text"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

# Names compare without the escapes that the database keeps on brackets
proc bare {name} {
    return [string map {\\ ""} $name]
}

# -----------------------------------------------------------------------------
# Patch table of a metal-only change
# -----------------------------------------------------------------------------

# Rows by instance and pin, and the gates that use each instance. A table
# that is named but cannot be read whole stops the check, because a partial
# table would let connected spares pass as listed.
array set listed {}
array set gates_of {}
set table_rows {}
if {$patch ne ""} {
    if {![file isfile $patch] || [catch {open $patch r} file]} {
        verdict FAIL "cannot run, patch table $patch is missing"
    }
    set lines [split [read $file] \n]
    close $file
    set header {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [lmap field [split $line ,] {string trim $field}]
        if {$header eq ""} {
            set header $fields
            if {$header ne {gate instance cell pin from_net to_net}} {
                verdict FAIL "cannot run, $patch line $number: header is not gate,instance,cell,pin,from_net,to_net"
            }
            continue
        }
        if {[llength $fields] != 6 || "" in $fields} {
            verdict FAIL "cannot run, $patch line $number: [llength $fields] fields, expected 6 and none empty"
        }
        lassign $fields gate instance cell pin from to
        set instance [bare $instance]
        if {[info exists listed($instance/$pin)]} {
            verdict FAIL "cannot run, $patch line $number: $instance/$pin listed twice"
        }
        set listed($instance/$pin) [list $number $gate $instance $cell $pin $from $to]
        lappend table_rows $instance/$pin
        if {![info exists gates_of($instance)] || $gate ni $gates_of($instance)} {
            lappend gates_of($instance) $gate
        }
    }
    if {$header eq ""} {
        verdict FAIL "cannot run, patch table $patch has no header line"
    }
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

proc net_name {net} {
    return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# Whether the patch table moves a pin onto this net
proc moved_onto {iterm net} {
    set key "[bare [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {![info exists ::listed($key)]} {
        return 0
    }
    return [expr {[lindex $::listed($key) 6] eq [bare [$net getName]]}]
}

# Whether a net is driven by a tie cell of the group and reaches only
# inputs of that group's spares, or pins that the patch table moves onto it
proc tie_of_group {net group} {
    global spare_prefix tie_master tie_pin
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp "^${spare_prefix}g(\\d+)_" [$inst getName] -> other] || $other != $group} {
            if {[moved_onto $iterm $net]} continue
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

# -----------------------------------------------------------------------------
# Spares as built, and as the patch table uses them
# -----------------------------------------------------------------------------

# Pins that the table lists are judged by its rows below. The other pins
# keep the base's rules, and a spare that no row lists must keep every pin
# as the base left it.
set rows {}
set area 0.0
set scan_pins {SCD SCE}
set used {}
foreach item $spares {
    lassign $item inst group
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set tied {}
    set drives {}
    set connected {}
    set diode [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        set pin [$mterm getName]
        set input [expr {!$diode && [$mterm getIoType] eq "INPUT"}]
        set listed_pin [info exists listed($name/$pin)]
        if {$input} {
            lappend tied "$pin=[net_name $net]"
        } elseif {$diode} {
            lappend tied "$pin=[expr {$listed_pin ? [net_name $net] : {-}}]"
        } elseif {$net ne "NULL"} {
            lappend drives [$net getName]
        }
        if {$listed_pin} continue
        if {$diode} {
            # A spare diode waits unconnected for a metal change
            if {$net ne "NULL"} {
                lappend faults "$name: diode on [$net getName]"
                lappend connected "$pin on [$net getName]"
            }
        } elseif {$input} {
            if {![tie_of_group $net $group]} {
                set what [expr {$net eq "NULL" ? "unconnected" : "on [$net getName]"}]
                if {$pin in $scan_pins && [string match sg13g2_sdf* $master] && $net ne "NULL"} {
                    lappend faults "$name: in a scan chain, $pin $what"
                } else {
                    lappend faults "$name: input $pin not tied, $what"
                }
                lappend connected "$pin $what"
            }
        } elseif {$net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads > 0} {
                if {[string match sg13g2_sdf* $master]} {
                    lappend faults "$name: in a scan chain or loaded, $pin drives [$net getName] with $loads load(s)"
                } else {
                    lappend faults "$name: output $pin drives [$net getName] with $loads load(s)"
                }
            }
            lappend connected "$pin on [$net getName]"
        }
    }
    set use ""
    if {[info exists gates_of($name)]} {
        set use [join $gates_of($name) " "]
        lappend used $name
    } elseif {$patch ne "" && [llength $connected] > 0} {
        lappend faults "$name: connected but not in the patch table, [join $connected {, }]"
    }
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY] / $units / $units}]
    set row [list $name $master [format %.2f [expr {[$box xMin] / $units}]] \
        [format %.2f [expr {[$box yMin] / $units}]] $group [join $tied " "]]
    if {$patch ne ""} {
        lappend row $use [expr {$use eq "" ? "" : [join $drives " "]}]
    }
    lappend rows $row
}
foreach item $ties {
    lassign $item inst group
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net eq "NULL" || ![tie_of_group $net $group]} {
        lappend faults "[$inst getName]: its net reaches beyond group $group"
    }
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY] / $units / $units}]
    set row [list [$inst getName] [[$inst getMaster] getName] [format %.2f [expr {[$box xMin] / $units}]] \
        [format %.2f [expr {[$box yMin] / $units}]] $group "$tie_pin=[net_name $net]"]
    if {$patch ne ""} {
        lappend row "" ""
    }
    lappend rows $row
}

# Every row of the table against the database. A spare input's from_net
# must be a tie net of the spare's group and a spare output's or diode's
# must be empty, as the base builds them. An own cell's base net is not
# in this database, so its from_net is taken as written.
foreach key $table_rows {
    lassign $listed($key) number gate instance cell pin from to
    set inst [find_instance $instance]
    if {$inst eq "NULL"} {
        lappend faults "$gate: no instance $instance in the database ($patch line $number)"
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
        lappend faults "$gate: $instance is $master, the table says $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        lappend faults "$gate: no pin $pin on $instance ($patch line $number)"
        continue
    }
    set net [$iterm getNet]
    if {[bare [net_name $net]] ne [bare $to]} {
        lappend faults "$gate: $instance/$pin on [net_name $net], the table says $to"
    }
    if {[regexp "^${spare_prefix}g(\\d+)_" $instance -> group] && $master ne $tie_master} {
        set diode [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
        if {!$diode && [$iterm getIoType] eq "INPUT"} {
            set base [$block findNet $from]
            if {$base eq "NULL"} {
                set base [$block findNet [string map {[ \\[ ] \\]} $from]]
            }
            if {$base eq "NULL" || ![tie_of_group $base $group]} {
                lappend faults "$gate: $instance/$pin from_net $from is not a tie net of group $group"
            }
        } elseif {$from ne "-"} {
            lappend faults "$gate: $instance/$pin from_net $from, but the base leaves it unconnected"
        }
    }
}

if {$inventory ne ""} {
    file mkdir [file dirname $inventory]
    set file [open $inventory w]
    if {$patch eq ""} {
        puts $file "# Spare inventory of $level, written by scripts/check_spares.tcl from the routed database. Do not edit."
        puts $file "instance,cell,x_um,y_um,group,tie_nets"
    } else {
        puts $file "# Spare inventory of $level, written by scripts/check_spares.tcl from the routed database and $patch. Do not edit."
        puts $file "instance,cell,x_um,y_um,group,tie_nets,use,drives"
    }
    foreach row [lsort -index 0 -dictionary $rows] {
        puts $file [join $row ,]
    }
    close $file
}

# -----------------------------------------------------------------------------
# Pitch: a spare of each kind of a full group within spare_pitch um of every
# own cell, outline to outline
# -----------------------------------------------------------------------------

proc full_groups {members} {
    upvar 1 $members group_kinds
    set full {}
    foreach group [array names group_kinds] {
        set missing 0
        foreach kind $::kinds {
            if {$kind ni $group_kinds($group)} {
                incr missing
            }
        }
        if {$missing == 0} {
            lappend full $group
        }
    }
    return $full
}

# Outlines by kind in buckets of the pitch and the largest cells' size, so
# that any outline within the pitch of a cell lies in the 3 x 3 buckets
# around the cell's own
set bucket [expr {$spare_pitch + 40.0}]

proc add_outline {table kind inst} {
    upvar 1 $table outlines
    set box [$inst getBBox]
    set units $::units
    set key "$kind,[expr {int([$box xMin] / $units / $::bucket)}],[expr {int([$box yMin] / $units / $::bucket)}]"
    lappend outlines($key) \
        [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

set full [full_groups group_kinds]
array set outlines {}
foreach item $spares {
    lassign $item inst group
    if {$group in $full} {
        add_outline outlines [[$inst getMaster] getName] $inst
    }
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

# Farthest of the kinds' nearest outlines from a cell, and that kind. It
# stops at the first kind beyond the pitch unless the whole list is asked for.
proc reach {cell table kinds whole} {
    upvar #0 $table outlines
    set pitch $::spare_pitch
    set far 0.0
    set far_kind ""
    set ci [expr {int([lindex $cell 0] / $::bucket)}]
    set cj [expr {int([lindex $cell 1] / $::bucket)}]
    foreach kind $kinds {
        set near 1e9
        foreach di {0 -1 1} {
            foreach dj {0 -1 1} {
                set key "$kind,[expr {$ci + $di}],[expr {$cj + $dj}]"
                if {![info exists outlines($key)]} continue
                foreach rect $outlines($key) {
                    set near [expr {min($near, [gap $cell $rect])}]
                    if {$near <= $pitch} break
                }
                if {$near <= $pitch} break
            }
            if {$near <= $pitch} break
        }
        if {$near > $far} {
            set far $near
            set far_kind $kind
        }
        if {$far > $pitch && !$whole} break
    }
    return [list $far $far_kind]
}

set own 0
set left 0
set beyond 0
set exempt_beyond 0
set exempt_worst 0.0
set worst 0.0
set worst_cell ""
set covered {}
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
    # Exempt cells are measured too, for the record
    set far [lindex [reach $cell outlines $kinds $on_exempt] 0]
    if {$far > $spare_pitch && $on_exempt} {
        incr exempt_beyond
        set exempt_worst [expr {max($exempt_worst, $far)}]
    } elseif {$far > $spare_pitch} {
        incr beyond
        if {$far > $worst} {
            set worst $far
            set worst_cell [$inst getName]
        }
    } elseif {!$on_exempt} {
        lappend covered [list [$inst getName] $cell]
    }
}
if {$beyond > 0} {
    lappend faults [format "%d own cells beyond %.0f um of a full group, worst %s at %s" $beyond $spare_pitch $worst_cell [distance_text $worst]]
}

# -----------------------------------------------------------------------------
# Cover lost to the change
# -----------------------------------------------------------------------------

# The used spares leave their groups, and a group that loses its last cell
# of a kind is no longer full. Only cells near an outline that drops out
# are measured again. The cells that lose their cover are a consequence of
# the change, so they are listed and counted but do not fail the check.
set lost 0
if {[llength $used] > 0} {
    array set kinds_left {}
    foreach item $spares {
        lassign $item inst group
        if {[$inst getName] ni $used} {
            lappend kinds_left($group) [[$inst getMaster] getName]
        }
    }
    set full_left [full_groups kinds_left]
    array set outlines_left {}
    array set dropped {}
    foreach item $spares {
        lassign $item inst group
        if {$group ni $full} continue
        if {[$inst getName] ni $used && $group in $full_left} {
            add_outline outlines_left [[$inst getMaster] getName] $inst
        } else {
            add_outline dropped any $inst
        }
    }
    foreach item $covered {
        lassign $item name cell
        if {[lindex [reach $cell dropped any 0] 0] > $spare_pitch} continue
        lassign [reach $cell outlines_left $kinds 0] far kind
        if {$far > $spare_pitch} {
            puts [format "lost: %s, nearest %s at %s" $name $kind [distance_text $far]]
            incr lost
        }
    }
    puts [format "lost in all: %d own cells within %.0f um of every kind as placed, but not of the unused spares" $lost $spare_pitch]
}

set summary [format "%d spare and %d tie cells in %d groups, %d full, %.0f um2; %d own cells within %.0f um of every kind; %d on exempt rows, %d of them beyond it (worst %s)" \
    [llength $spares] [llength $ties] [llength [array names group_kinds]] [llength $full] $area [expr {$own - $beyond}] $spare_pitch \
    $left $exempt_beyond [distance_text $exempt_worst]]
if {$patch ne ""} {
    append summary [format "; patch table %s: %d rows, %d spares used, %d own cells lose their full group to the change (listed, not a fault)" \
        $patch [llength $table_rows] [llength $used] $lost]
}
foreach fault [lrange $faults 0 19] {
    puts "fault: $fault"
}
if {[llength $faults] > 0} {
    verdict FAIL "[llength $faults] fault(s); $summary"
}
verdict PASS $summary
