# EXTRACTION FOR ONE RC CORNER
# The kit has OpenRCX rules for three RC corners: the slow timing corner takes the maximum, the typical one the
# nominal and the fast one the minimum. The flow's technology file carries no cut resistances, so each cut layer
# takes the RESISTANCE of the kit's technology LEF before the first extraction.
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules [dict create \
    ss $rcx_dir/rules.openrcx.sky130A.max.calibre \
    tt $rcx_dir/rules.openrcx.sky130A.nom.calibre \
    ff $rcx_dir/rules.openrcx.sky130A.min.calibre]
set kit_tlef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

proc set_cut_resistances {} {
    set tech [ord::get_db_tech]
    set file [open $::kit_tlef]
    set layer ""
    set type ""
    set count 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> value]} {
            set type $value
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set db_layer [$tech findLayer $layer]
            if {$db_layer ne "NULL"} {
                $db_layer setResistance $ohms
                incr count
            }
        }
    }
    close $file
    # mcon, via, via2, via3 and via4
    if {$count != 5} {
        error "extraction: $count cut resistances read from $::kit_tlef, not 5"
    }
}

proc extract_corner {corner spef} {
    if {![info exists ::cut_resistances_set]} {
        set_cut_resistances
        set ::cut_resistances_set 1
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
    write_spef $spef
}
