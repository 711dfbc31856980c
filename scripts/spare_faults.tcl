# =============================================================================
# spare_faults.tcl
# Faulty copy of a routed database for the spare check
# =============================================================================

# Run as LEVEL=<level> DATABASE=<odb> FAULT=<input|load|chain|pitch>
# FAULTY=<odb> openroad -exit

set level $::env(LEVEL)
source flow/settings_common.tcl
source flow/settings_$level.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# A spare and its tie nets, open to edits
proc spare_of {master} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::spare_prefix* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
            release $inst
            return $inst
        }
    }
    utl::error FLW 180 "no spare of $master"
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
    default {
        utl::error FLW 182 "unknown fault $::env(FAULT)"
    }
}
write_db $::env(FAULTY)
