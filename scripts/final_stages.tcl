# Setup endpoints of the final database by pipeline stage at SS, with the
# extracted parasitics, at the period BLT_PERIOD_PS of the constraints
source flow/config.tcl
source scripts/stage_slack.tcl
set_thread_count $backend_threads

set database $build_dir/6_final.odb
set spef $build_dir/6_final.slow.spef
foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}
if {![info exists ::env(STAGE_REPORT)]} {
  puts "FAIL input: STAGE_REPORT is not set"
  exit 1
}

suppress_message STA 1212
read_single_corner_views slow
read_db $database
read_spef $spef
set ::clock_tree_built 1
set constraint_files {constraints/blt_func.sdc}
read_constraints
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk] period]
if {abs($period - $::env(BLT_PERIOD_PS)) > 0.01} {
  puts "FAIL input: clock period $period ps, BLT_PERIOD_PS $::env(BLT_PERIOD_PS)"
  exit 1
}
report_stage_slack $::env(STAGE_REPORT) 30
puts "final_stages: [lindex [split [exec cat $::env(STAGE_REPORT)] \n] 0] at $period ps"
