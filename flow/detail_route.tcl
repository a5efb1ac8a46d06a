source flow/config.tcl
set_thread_count $route_threads

read_cell_lefs
read_db $build_dir/5_1_grt.odb
if {![grt::have_routes]} {
  utl::error FLW 40 "$build_dir/5_1_grt.odb holds no global route"
}

set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The router's markers are written after every iteration, so that where they
# lie can be read while it runs. Past 30 iterations the markers left are
# stubborn ones, and the stage ends so that the rest of the flow can judge them.
detailed_route -output_drc $reports/detail_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 30 -verbose 1

# Router markers left after the last iteration
set markers 0
if {[file exists $reports/detail_route_drc.rpt]} {
  set stream [open $reports/detail_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "Detailed route: $markers violations"

# The kit's technology LEF has no antenna rules, so this finds nothing unless
# a later LEF adds them
set antenna_nets [check_antennas -report_file $reports/detail_route_antennas.rpt]
puts "Antenna check: $antenna_nets nets"

# Markers left by the router are sign-off's to judge, so the stage goes on to
# fill and GDS and leaves them in the report
write_db $build_dir/5_2_route.odb
if {$antenna_nets > 0} {
  utl::warn FLW 42 "$antenna_nets nets break antenna rules, see $reports/detail_route_antennas.rpt"
}
if {$markers > 0} {
  utl::warn FLW 41 "$markers detailed route violations, see $reports/detail_route_drc.rpt"
}
