name,figure,value
blt,bench_cycles,12884
blt,bench_fill_beside_permille,993
blt,bench_fill_permille,838
blt,bench_sustained_permille,998
blt,cell_area_um2,8460.26
blt,core_area_um2,38722.1
blt,die_area_um2,40928
blt,excepted_endpoints,0
blt,exceptions,2
blt,hold_slack_ns,0.00295
blt,period_ns,0.8888
blt,power_mw,79.9344
blt,setup_slack_ns,0.013713
blt,synth_cells,51637
blt,timed_endpoints,37130
blt,wire_length_um,548740
