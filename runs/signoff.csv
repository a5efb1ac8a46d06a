name,figure,value
blt,bench_cycles,12884
blt,bench_sustained_permille,998
blt,cell_area_um2,8594.09
blt,core_area_um2,38957.8
blt,die_area_um2,41164.6
blt,excepted_endpoints,0
blt,exceptions,2
blt,hold_slack_ns,0.000238
blt,period_ns,0.8888
blt,power_mw,79.0547
blt,setup_slack_ns,0.007613
blt,synth_cells,53393
blt,timed_endpoints,37836
blt,wire_length_um,571967
