source flow/config.tcl
set_thread_count $backend_threads
suppress_message STA 1212

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

proc check_written {files} {
  foreach file $files {
    if {![file exists $file] || [file size $file] == 0} {
      utl::error FLW 70 "$file is missing or empty"
    }
  }
}

# Run with CORNER unset, this writes the abstract LEF and the hand-off SDC.
# Run with CORNER=slow or CORNER=fast, it writes that corner's timing model.
# Each model gets a session of its own, because with both corners loaded the
# fast model takes the slow corner's clock-to-output.
if {![info exists ::env(CORNER)]} {
  read_corner_views
  read_db $build_dir/6_final.odb

  # Abstract. Every layer that the block uses is obstructed over the whole
  # block, the monitor keep-out included, and the supply pins stay pins.
  write_abstract_lef -bloat_occupied_layers $handoff_dir/blt.lef

  # Functional constraints with the port budgets resolved against this
  # layout's reference register, so that the file stands alone
  foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.$corner.spef
  }
  set ::clock_tree_built 1
  set constraint_files {constraints/blt_func.sdc}
  read_constraints
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff_dir/blt.sdc

  check_written [list $handoff_dir/blt.lef $handoff_dir/blt.sdc]
} else {
  set corner $::env(CORNER)
  if {$corner ni $corners} {
    utl::error FLW 71 "CORNER must be one of $corners"
  }
  read_single_corner_views $corner
  read_db $build_dir/6_final.odb
  read_spef $build_dir/6_final.$corner.spef

  # write_timing_model adds the delay of each port's driving cell to that
  # port's arcs, and the clock's driving cell to every arc, while the level
  # above times its own drivers into our pins. The functional constraints are
  # therefore read with set_driving_cell ignored.
  rename set_driving_cell functional_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  set constraint_files {constraints/blt_func.sdc}
  read_constraints
  rename set_driving_cell {}
  rename functional_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]

  array set library_suffix {slow ss fast ff}
  set library blt_$library_suffix($corner)
  write_timing_model -library_name $library -cell_name blt $handoff_dir/$library.lib
  check_written [list $handoff_dir/$library.lib]
}
