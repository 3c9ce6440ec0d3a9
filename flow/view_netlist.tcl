source flow/settings.tcl

read_db $build/6_final.odb
file mkdir $build/views

write_verilog $build/views/limpet.v
write_verilog -include_pwr_gnd $build/views/limpet_power.v
