source flow/config.tcl
set_thread_count $backend_threads

suppress_message STA 1212
read_corner_views
read_db $build_dir/4_2_sram_clock.odb
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Port budgets count from the built tree's mean arrival, so the constraints
# are read once the tree and its parasitics are in place
set ::clock_tree_built 1
read_constraints
check_constraints
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use_cells
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
report_to $reports/cts_before_repair.rpt {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_clock_skew
}

# Setup at SS and hold at every corner
hold_clock_cells
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
release_clock_cells

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_to $reports/cts_timing.rpt {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_clock_skew
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to $reports/cts_paths.rpt {
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
}

write_db $build_dir/4_cts.odb
