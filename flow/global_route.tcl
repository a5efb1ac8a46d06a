source flow/config.tcl
set_thread_count $backend_threads

suppress_message STA 1212
read_corner_views
read_db $build_dir/4_cts.odb
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set reports $build_dir/reports
file mkdir $reports

# Route guides
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
utl::teeFileBegin $reports/global_route.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/global_route_congestion.rpt
utl::teeFileEnd

# Overflow from the router's own table. Routing on with overflow only moves
# the problem into detailed routing, so the stage stops there and leaves the
# congestion picture.
set stream [open $reports/global_route.rpt]
set table [read $stream]
close $stream
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $table -> horizontal vertical overflow]} {
  utl::error FLW 30 "No total line in the global route congestion table"
}
puts "Global route overflow: $overflow (horizontal $horizontal, vertical $vertical)"
if {$overflow > 0} {
  write_db $build_dir/5_1_grt_failed.odb
  set image $reports/global_route_congestion.png
  gui::show "gui::fit
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    save_image -resolution 0.2 $image" false
  utl::error FLW 31 "Global route overflow $overflow, see $image"
}

# Timing on the guides, before repair
estimate_parasitics -global_routing
report_to $reports/global_route_before_repair.rpt {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}
source scripts/stage_slack.tcl
report_stage_slack $reports/global_route_stages_before_repair.rpt 30

# Repair on the guides' parasitics. Each repair moves cells, so the nets that
# legalization touched are routed again.
hold_clock_cells
set_dont_use $repair_dont_use_cells
set_max_fanout $max_fanout [current_design]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
release_clock_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

write_db $build_dir/5_1_grt.odb

# Timing on the guides, repaired
estimate_parasitics -global_routing
report_to $reports/global_route_timing.rpt {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_stage_slack $reports/global_route_stages.rpt 30
