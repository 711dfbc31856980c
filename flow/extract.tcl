# =============================================================================
# extract.tcl
# Extraction and SPEF files by corner role
# =============================================================================

# The kit's rules are nominal. The slow and fast files scale every
# capacitance by the spread of the kit's other rule sets through the SPEF's
# capacitance unit.
proc write_corner_spefs {name} {
    global out rcx_rules rc_scale
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out/${name}_nominal.spef

    set source [open $out/${name}_nominal.spef]
    set nominal [read $source]
    close $source
    if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
        utl::error FLW 82 "${name}_nominal.spef has no '*C_UNIT 1 PF' line"
    }
    # The writer's *DATE line holds the write time. It is replaced by one
    # fixed date, so that two builds of one database write the same bytes.
    set dates [regexp -all -line {^\*DATE } $nominal]
    if {$dates != 1} {
        utl::error FLW 83 "${name}_nominal.spef has $dates '*DATE' lines, not one"
    }
    set nominal [regsub -line {^\*DATE .*$} $nominal {*DATE "Thu Jan 01 00:00:00 1970"}]
    foreach role {slow typical fast} {
        set target [open $out/${name}_$role.spef w]
        puts -nonewline $target [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $rc_scale($role) PF"]
        close $target
    }
    file delete $out/${name}_nominal.spef
}
