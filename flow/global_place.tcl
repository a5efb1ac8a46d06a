source flow/config.tcl
set_thread_count $threads

suppress_message STA 1212
read_views
read_db $build_dir/2_3_pdn.odb
read_constraints
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# Synthesis buffers go, so that the placer and the resizer buffer by distance
remove_buffers

# Timing-driven placement. The cells cover about a third of the rows between
# the banks, so a target density of 0.5 spreads them over nearly all of them:
# against 0.65, the most pins in a 5.4 um square fell from 805 to 633, which
# eases the crowded M1 to M3 tracks where the detailed router spends its time.
global_placement -timing_driven -density 0.50 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/3_1_global_place.odb
