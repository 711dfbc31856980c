# =============================================================================
# instance_boxes.tcl
# Outline, name, master and input nets of each instance, for the strict
# antenna check's report
# =============================================================================

# Run as DATABASE=<odb> OUT=<file> openroad -exit. One line an instance, in
# microns: x0 y0 x1 y1 name (master) pin=net ...; the last line is 'END n'.

if {[catch {read_db $::env(DATABASE)} message]} {
    puts "FAIL instance boxes: cannot read $::env(DATABASE): $message"
    exit 1
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(OUT) w]
set count 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set pins {}
    # A gate inside a block is named by the block alone
    foreach iterm [expr {[[$inst getMaster] isBlock] ? {} : [$inst getITerms]}] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
    puts $file [format "%.3f %.3f %.3f %.3f %s (%s) %s" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}] [$inst getName] [[$inst getMaster] getName] \
        [join [lrange $pins 0 3] " "]]
    incr count
}
puts $file "END $count"
close $file
puts "PASS instance boxes: $count instances in $::env(OUT)"
