name,figure,value
blt,bench_cycles,12885
blt,bench_fill_beside_permille,993
blt,bench_fill_permille,838
blt,bench_sustained_permille,998
blt,cell_area_um2,7951.55
blt,core_area_um2,38722.1
blt,die_area_um2,40928
blt,excepted_endpoints,0
blt,exceptions,2
blt,hold_slack_ns,0.004553
blt,period_ns,0.8888
blt,power_mw,54.2645
blt,setup_slack_ns,0.088803
blt,synth_cells,52652
blt,timed_endpoints,38208
blt,wire_length_um,546487
blt_1250,bench_cycles,12885
blt_1250,bench_fill_beside_permille,993
blt_1250,bench_fill_permille,838
blt_1250,bench_sustained_permille,998
blt_1250,cell_area_um2,7951.55
blt_1250,core_area_um2,38722.1
blt_1250,die_area_um2,40928
blt_1250,excepted_endpoints,0
blt_1250,exceptions,2
blt_1250,hold_slack_ns,0.004553
blt_1250,period_ns,0.8
blt_1250,power_mw,57.4674
blt_1250,setup_slack_ns,3e-06
blt_1250,synth_cells,52652
blt_1250,timed_endpoints,38208
blt_1250,wire_length_um,546487
blt_eco,bench_cycles,12885
blt_eco,bench_fill_beside_permille,993
blt_eco,bench_fill_permille,838
blt_eco,bench_sustained_permille,998
blt_eco,cell_area_um2,7918.37
blt_eco,core_area_um2,38722.1
blt_eco,die_area_um2,40928
blt_eco,excepted_endpoints,0
blt_eco,exceptions,2
blt_eco,hold_slack_ns,0.00499
blt_eco,period_ns,0.8888
blt_eco,power_mw,54.1468
blt_eco,setup_slack_ns,0.094134
blt_eco,synth_cells,52419
blt_eco,timed_endpoints,38204
blt_eco,wire_length_um,558370
blt_eco_1250,bench_cycles,12885
blt_eco_1250,bench_fill_beside_permille,993
blt_eco_1250,bench_fill_permille,838
blt_eco_1250,bench_sustained_permille,998
blt_eco_1250,cell_area_um2,7918.37
blt_eco_1250,core_area_um2,38722.1
blt_eco_1250,die_area_um2,40928
blt_eco_1250,excepted_endpoints,0
blt_eco_1250,exceptions,2
blt_eco_1250,hold_slack_ns,0.00499
blt_eco_1250,period_ns,0.8
blt_eco_1250,power_mw,57.3368
blt_eco_1250,setup_slack_ns,0.005334
blt_eco_1250,synth_cells,52419
blt_eco_1250,timed_endpoints,38204
blt_eco_1250,wire_length_um,558370
