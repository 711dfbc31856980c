# =============================================================================
# load.tcl
# Shared reading and checking for OpenROAD stages
# =============================================================================

set level $::env(LEVEL)
set out   build/$level
source flow/settings_common.tcl
source flow/settings_$level.tcl
set_thread_count $thread_count

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The top reads the partition as an abstract with a timing model per corner.
# Several roles give one corner each in the session.
proc read_views {roles} {
    global tech_lef cell_lef sram_lefs liberty level partition_views
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    if {$level eq "xpi_top"} {
        read_lef $partition_views/xpi_part.lef
    }
    if {[llength $roles] > 1} {
        define_corners {*}$roles
    }
    foreach role $roles {
        set corner [expr {[llength $roles] > 1 ? [list -corner $role] : {}}]
        foreach lib $liberty($role) {
            read_liberty {*}$corner $lib
        }
        if {$level eq "xpi_top"} {
            read_liberty {*}$corner $partition_views/xpi_part_$role.lib
        }
    }
}

proc read_stage {stage roles} {
    global out
    read_views $roles
    read_db $out/$stage.odb
}

# -----------------------------------------------------------------------------
# Strict constraint reading
# -----------------------------------------------------------------------------

# Any STA warning while the SDC is read means a command matched nothing or was
# ignored, so it stops the stage.
proc read_constraints {role {mode func}} {
    global level
    set ::env(SIGNOFF_ROLE) $role
    utl::teeStringBegin
    set failed [catch {read_sdc constraints/$level/$mode.sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "constraints/$level/$mode.sdc: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings] > 0} {
        utl::error FLW 2 "constraints/$level/$mode.sdc: [llength $warnings] warning(s), first: [lindex $warnings 0]"
    }
}

proc check_constrained {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -verbose
    set log [utl::teeStringEnd]
    if {[regexp -nocase {unconstrained} $log]} {
        utl::error FLW 3 "unconstrained endpoints found"
    }
}

# -----------------------------------------------------------------------------
# Macro legality
# -----------------------------------------------------------------------------

proc check_macros {} {
    global site_width row_height
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set errors 0
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {![$inst isFixed]} {
            utl::warn FLW 10 "$name is not fixed"
            incr errors
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::warn FLW 11 "$name lies outside the core"
            incr errors
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            utl::warn FLW 12 "$name is off the manufacturing grid"
            incr errors
        }
        set site_x [expr {round($site_width * $units)}]
        set site_y [expr {round($row_height * $units)}]
        if {([$box xMin] - [$core xMin]) % $site_x || ([$box yMin] - [$core yMin]) % $site_y} {
            utl::warn FLW 13 "$name is off the site grid"
            incr errors
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                utl::warn FLW 14 "[$first getName] overlaps [$second getName]"
                incr errors
            }
        }
    }
    if {$errors > 0} {
        utl::error FLW 15 "$errors illegal macro placement(s)"
    }
    utl::info FLW 16 "[llength $macros] macros legal"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

proc check_supplies {} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            utl::error FLW 20 "supply $net: $message"
        }
    }
    set block [ord::get_db_block]
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                utl::warn FLW 21 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                incr floating
            }
        }
    }
    if {$floating > 0} {
        utl::error FLW 22 "$floating supply pin(s) unconnected"
    }
}

# -----------------------------------------------------------------------------
# Parasitic estimates
# -----------------------------------------------------------------------------

# Per-micron values correlated against extraction on this kit. Metal1 is
# given a tiny positive capacitance because its fitted value was negative.
proc set_parasitic_estimates {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_layer_rc -via Via1    -resistance 2.0E-3
    set_layer_rc -via Via2    -resistance 2.0E-3
    set_layer_rc -via Via3    -resistance 2.0E-3
    set_layer_rc -via Via4    -resistance 2.0E-3
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_layer_rc -via TopVia2 -resistance 0.22E-3
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# -----------------------------------------------------------------------------
# Trunk rules held from the global router
# -----------------------------------------------------------------------------

# At the top the global router can't keep the trunk rule in the channels
# (GRT-0273), and an incremental route later stopped on congestion
# (GRT-0232). The rule of each net that climbs a channel, to the port or to a
# partition's pin, is taken off and returned as net and rule pairs, to be set
# again ahead of detailed routing.
proc hold_trunk_rules {} {
    global trunk_rule_detailed_only partition_master
    set held {}
    if {![info exists trunk_rule_detailed_only] || !$trunk_rule_detailed_only} {
        return $held
    }
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        set climbs [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
                set climbs 1
            }
        }
        if {$rule ne "NULL" && $climbs} {
            lappend held $net $rule
            $net setNonDefaultRule NULL
        }
    }
    return $held
}
