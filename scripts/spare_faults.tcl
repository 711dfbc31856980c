# =============================================================================
# spare_faults.tcl
# Faulty copy of a routed database for the spare check
# =============================================================================

# Run as LEVEL=<level> DATABASE=<odb> [PATCH=<csv>] FAULTY=<odb>
# [FAULTY_TABLE=<csv>] FAULT=<input|load|chain|pitch|unlisted|mismatch|ghost>
# openroad -exit

set level $::env(LEVEL)
source flow/settings_common.tcl
source flow/settings_$level.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Patch table rows and the instances they name, which the faults leave alone
set patch [expr {[info exists ::env(PATCH)] ? $::env(PATCH) : ""}]
set table {gate,instance,cell,pin,from_net,to_net}
set in_table {}
if {$patch ne ""} {
    set file [open $patch r]
    set table {}
    foreach line [split [read $file] \n] {
        set fields [split $line ,]
        if {[string trim $line] eq ""} continue
        lappend table $line
        if {[string index [string trim $line] 0] ne "#" && [llength $fields] == 6} {
            lappend in_table [string trim [lindex $fields 1]]
        }
    }
    close $file
}

# A spare and its tie nets, open to edits
proc spare_of {master} {
    set inst [idle_spare_of $master]
    release $inst
    return $inst
}

# A spare that the table leaves unused
proc idle_spare_of {master} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::spare_prefix* [$inst getName]] && [[$inst getMaster] getName] eq $master
            && [$inst getName] ni $::in_table} {
            return $inst
        }
    }
    utl::error FLW 180 "no spare of $master outside the patch table"
}

proc release {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

proc logic_of {master} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::spare_prefix* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
            return $inst
        }
    }
    utl::error FLW 181 "no logic cell of $master"
}

switch $::env(FAULT) {
    input {
        # A spare NAND2's input on the output net of a logic NAND2
        set spare [spare_of sg13g2_nand2_1]
        set net [[[logic_of sg13g2_nand2_1] findITerm Y] getNet]
        set pin [$spare findITerm A]
        $pin disconnect
        $pin connect $net
        puts "fault: [$spare getName]/A on [$net getName]"
    }
    load {
        # A logic inverter's input moved onto a spare NOR2's output
        set spare [spare_of sg13g2_nor2_1]
        set load [logic_of sg13g2_inv_1]
        release $load
        set net [odb::dbNet_create $block spare_fault_net]
        [$spare findITerm Y] connect $net
        [$load findITerm A] disconnect
        [$load findITerm A] connect $net
        puts "fault: [$spare getName]/Y drives [$load getName]/A"
    }
    chain {
        # A spare flop's scan input on a logic flop's scan input net
        set spare [spare_of sg13g2_sdfrbpq_1]
        set net [[[logic_of sg13g2_sdfrbpq_1] findITerm SCD] getNet]
        [$spare findITerm SCD] disconnect
        [$spare findITerm SCD] connect $net
        puts "fault: [$spare getName]/SCD on [$net getName]"
    }
    pitch {
        # Every group loses its delay cell, so no group is full
        set removed 0
        foreach inst [$block getInsts] {
            if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dlygate4sd3_1"} {
                release $inst
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "fault: $removed spare delay cells removed"
    }
    unlisted {
        # A spare buffer's output on a new net without a load, which the
        # base's rules allow, while the table does not list the buffer
        set spare [spare_of sg13g2_buf_2]
        set net [odb::dbNet_create $block spare_fault_net]
        [$spare findITerm X] connect $net
        $spare setDoNotTouch 1
        puts "fault: [$spare getName]/X on [$net getName], not in the table"
    }
    mismatch {
        # A row that moves a spare buffer's input onto a logic net, which
        # the database does not follow
        set spare [idle_spare_of sg13g2_buf_2]
        set tie [[[$spare findITerm A] getNet] getName]
        set net [[[logic_of sg13g2_nand2_1] findITerm Y] getNet]
        lappend table "fault_gate,[$spare getName],sg13g2_buf_2,A,$tie,[$net getName]"
        puts "fault: [$spare getName]/A left on $tie, the table moves it to [$net getName]"
    }
    ghost {
        # A row on an instance that the database does not hold
        lappend table "fault_gate,${spare_prefix}g0_ghost_0,sg13g2_buf_2,A,-,-"
        puts "fault: row on ${spare_prefix}g0_ghost_0"
    }
    default {
        utl::error FLW 182 "unknown fault $::env(FAULT)"
    }
}
write_db $::env(FAULTY)

if {[info exists ::env(FAULTY_TABLE)]} {
    set file [open $::env(FAULTY_TABLE) w]
    puts $file [join $table \n]
    close $file
}
