name,figure,value
limpet,bench_latency_cycles,2232
limpet,bench_link_cycles,1088
limpet,cell_area_um2,695480
limpet,core_area_um2,3.85233e+06
limpet,die_area_um2,3.92251e+06
limpet,excepted_endpoints,134
limpet,exceptions,15
limpet,hold_slack_ns,0.050001
limpet,max_delays_ns,59.999
limpet,period_ns,13.333
limpet,power_mw,183.032
limpet,setup_slack_ns,1.14099
limpet,synth_cells,62446
limpet,timed_endpoints,52472
limpet,wire_length_um,3.48777e+06
