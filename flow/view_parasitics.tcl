source flow/settings.tcl
set_thread_count $threads

read_db $build/6_final.odb
file mkdir $build/views

# The kit's extraction rules hold one nominal RC corner, so one SPEF serves every timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/views/limpet.spef
