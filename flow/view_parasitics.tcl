source flow/settings.tcl
set_thread_count $threads

read_db $build/6_final.odb
file mkdir $build/views

# One SPEF for each timing corner, on the kit's rules for its RC corner (rcx.tcl).
source flow/rcx.tcl
foreach corner {ss tt ff} {
    extract_corner $corner $build/views/limpet_$corner.spef
}
