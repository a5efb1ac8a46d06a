name,figure,value
blt,bench_cycles,12885
blt,bench_fill_beside_permille,993
blt,bench_fill_permille,838
blt,bench_sustained_permille,998
blt,cell_area_um2,7854.57
blt,core_area_um2,38722.1
blt,die_area_um2,40928
blt,excepted_endpoints,0
blt,exceptions,2
blt,hold_slack_ns,0.00445
blt,period_ns,0.8888
blt,power_mw,54.135
blt,setup_slack_ns,0.028739
blt,synth_cells,52199
blt,timed_endpoints,38222
blt,wire_length_um,557840
