source flow/config.tcl
set_thread_count $backend_threads

suppress_message STA 1212
read_corner_views
read_db $build_dir/5_3_eco.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set reports $build_dir/reports
file mkdir $reports
report_to $reports/eco_after.rpt {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}
