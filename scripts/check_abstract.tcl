# =============================================================================
# check_abstract.tcl
# Abstract LEF read back and placed alone
# =============================================================================

source flow/settings_common.tcl
set macro    $::env(MACRO)
set abstract $::env(ABSTRACT)
set netlist  $::env(NETLIST)
set report   $::env(REPORT)

proc stop {message} {
    puts "FAIL abstract $::macro: cannot run, $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Ports of the netlist
# -----------------------------------------------------------------------------

foreach file [list $abstract $netlist] {
    if {![file isfile $file]} {
        stop "$file is missing"
    }
}
set source [open $netlist]
set text [read $source]
close $source
if {![regexp -indices "(?:^|\n)module\\s+$macro\\s*\\((\[^;\]*)\\);" $text -> header]} {
    stop "$netlist has no module $macro"
}
set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_$]*} [string range $text {*}$header]]
set body [string range $text [lindex $header 1] end]
set body [string range $body 0 [string first endmodule $body]]

# A declaration that the pattern does not read stops the check, so that no
# port goes unchecked
array set direction {}
foreach line [split $body \n] {
    if {![regexp {^\s*(input|output|inout)\M} $line]} continue
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$} \
            $line -> kind high low name]} {
        stop "$netlist: cannot read '[string trim $line]'"
    }
    if {$high eq ""} {
        set direction($name) [string toupper $kind]
        continue
    }
    for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
        set direction($name\[$index\]) [string toupper $kind]
    }
}
foreach name $names {
    if {[array names direction -exact $name] eq "" && [array names direction -glob "$name\\\[*"] eq ""} {
        stop "$netlist: port $name of module $macro has no declaration"
    }
}
if {[array size direction] == 0} {
    stop "$netlist: module $macro has no ports"
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# Any warning while the abstract is read means a statement was dropped
read_lef $tech_lef
utl::teeStringBegin
set failed [catch {read_lef $abstract} message]
set log [utl::teeStringEnd]
if {$failed} {
    stop "$abstract cannot be read: $message"
}
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $log]
if {[llength $warnings] > 0} {
    stop "$abstract: [llength $warnings] warning(s), first: [lindex $warnings 0]"
}

set db     [ord::get_db]
set tech   [$db getTech]
set master [$db findMaster $macro]
if {$master eq "NULL"} {
    stop "$abstract has no macro $macro"
}
set problems {}
if {[$master getType] ne "BLOCK"} {
    lappend problems "class [$master getType], not BLOCK"
}

# -----------------------------------------------------------------------------
# Placement in an empty die
# -----------------------------------------------------------------------------

# The macro is placed 100 um in from the die's corner, so that every shape
# can be seen to move with the instance
set units  [$tech getDbUnitsPerMicron]
set margin [expr {100 * $units}]
set width  [$master getWidth]
set height [$master getHeight]
if {$width <= 0 || $height <= 0} {
    stop "$macro has no size"
}
set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip abstract_die]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set inst [odb::dbInst_create $block $master u_$macro]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM

set outline [$inst getBBox]
set die     [$block getDieArea]
set x0 [$outline xMin]
set y0 [$outline yMin]
set x1 [$outline xMax]
set y1 [$outline yMax]
if {$x0 != $margin || $y0 != $margin || $x1 - $x0 != $width || $y1 - $y0 != $height ||
    $x1 > [$die xMax] || $y1 > [$die yMax]} {
    lappend problems "instance lies at ($x0, $y0) ($x1, $y1), not at the margin"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc um {value} {
    return [regsub {\.?0+$} [format %.3f [expr {$value / double($::units)}]] ""]
}

set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}

set table [open $report w]
puts $table [format "%-24s %-7s %-7s %-22s %-10s %s" pin direction use layers edges box]
set top_pin_layer -1
set supplies {}
array set pin_count {}
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set name  [$mterm getName]
    set use   [$mterm getSigType]
    set layers {}
    set edges  {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            incr shapes
            set layer [[$shape getTechLayer] getName]
            lappend layers $layer
            set index [lsearch -exact $routing $layer]
            if {$index < 0} {
                lappend problems "$name has a shape on $layer, not a routing layer"
            }
            set top_pin_layer [expr {max($top_pin_layer, $index)}]
            set left   [expr {$x0 + [$shape xMin]}]
            set bottom [expr {$y0 + [$shape yMin]}]
            set right  [expr {$x0 + [$shape xMax]}]
            set upper  [expr {$y0 + [$shape yMax]}]
            if {$left < $x0 || $bottom < $y0 || $right > $x1 || $upper > $y1} {
                lappend problems "$name reaches outside the outline on $layer"
            }
            if {$bottom == $y0} { lappend edges south }
            if {$upper == $y1}  { lappend edges north }
            if {$left == $x0}   { lappend edges west }
            if {$right == $x1}  { lappend edges east }
        }
    }
    set layers [lsort -unique $layers]
    set edges  [lsort -unique $edges]
    set box [$iterm getBBox]
    puts $table [format "%-24s %-7s %-7s %-22s %-10s (%s, %s) (%s, %s)" $name [$mterm getIoType] $use \
        [join $layers ,] [expr {$edges eq "" ? "-" : [join $edges ,]}] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]

    if {$shapes == 0} {
        lappend problems "$name has no shape"
    }
    if {$use in {POWER GROUND}} {
        lappend supplies $use
        continue
    }
    foreach layer $layers {
        foreach edge [expr {$edges eq "" ? "inside" : $edges}] {
            incr pin_count($layer,$edge)
        }
    }
    if {$edges eq ""} {
        lappend problems "$name does not reach the outline"
    }
    if {![info exists direction($name)]} {
        lappend problems "$name is not a port of the netlist"
    } elseif {$direction($name) ne [$mterm getIoType]} {
        lappend problems "$name is [$mterm getIoType], the netlist has $direction($name)"
    }
}
foreach name [lsort -dictionary [array names direction]] {
    if {[$master findMTerm $name] eq "NULL"} {
        lappend problems "port $name has no pin"
    }
}
foreach use {POWER GROUND} {
    if {$use ni $supplies} {
        lappend problems "no $use pin"
    }
}

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------

# Every routing layer up to the highest pin layer may carry the block's own
# wires, so each must be obstructed for the router above it
array set covered {}
array set obstruction_count {}
foreach shape [$master getObstructions] {
    set layer [[$shape getTechLayer] getName]
    incr obstruction_count($layer)
    if {[$shape xMin] < 0 || [$shape yMin] < 0 || [$shape xMax] > $width || [$shape yMax] > $height} {
        lappend problems "obstruction on $layer reaches outside the outline"
    }
    set area [expr {double([$shape xMax] - [$shape xMin]) * ([$shape yMax] - [$shape yMin])}]
    set covered($layer) [expr {[info exists covered($layer)] ? $covered($layer) + $area : $area}]
}
puts $table ""
puts $table [format "%-10s %7s %9s" obstruction shapes "area %"]
foreach layer $routing {
    if {[info exists obstruction_count($layer)]} {
        puts $table [format "%-10s %7d %8.1f%%" $layer $obstruction_count($layer) \
            [expr {100.0 * $covered($layer) / (double($width) * $height)}]]
    }
}
close $table

set missing {}
foreach layer [lrange $routing 0 $top_pin_layer] {
    if {![info exists obstruction_count($layer)]} {
        lappend missing $layer
    }
}
if {[llength $missing] > 0} {
    lappend problems "no obstruction on [join $missing {, }]"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

foreach key [lsort [array names pin_count]] {
    lassign [split $key ,] layer edge
    puts [format "pins %-10s %-6s %4d" $layer $edge $pin_count($key)]
}
foreach layer $routing {
    if {[info exists obstruction_count($layer)]} {
        puts [format "obstruction %-10s %d shape(s), %.1f%% of the outline" $layer $obstruction_count($layer) \
            [expr {100.0 * $covered($layer) / (double($width) * $height)}]]
    }
}

set figure [format "%d pins, %d ports, %s x %s um placed in a %s x %s um die" \
    [llength [$master getMTerms]] [array size direction] [um $width] [um $height] \
    [um [$die xMax]] [um [$die yMax]]]
if {[llength $problems] > 0} {
    puts "FAIL abstract $macro: $figure; [join [lrange $problems 0 5] {; }]"
    exit 1
}
puts "PASS abstract $macro: $figure, obstructions on [array size obstruction_count] layers"
