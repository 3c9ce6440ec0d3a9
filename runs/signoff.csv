name,figure,value
limpet,bench_latency_cycles,2232
limpet,bench_link_cycles,1088
limpet,cell_area_um2,686074
limpet,core_area_um2,3.85233e+06
limpet,die_area_um2,3.92251e+06
limpet,excepted_endpoints,126
limpet,exceptions,15
limpet,hold_slack_ns,0.053834
limpet,max_delays_ns,59.999
limpet,period_ns,13.333
limpet,power_mw,182.422
limpet,setup_slack_ns,0.885843
limpet,synth_cells,62623
limpet,timed_endpoints,52456
limpet,wire_length_um,3.43335e+06
