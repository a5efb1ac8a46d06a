source flow/config.tcl
set_thread_count $backend_threads
suppress_message STA 1212

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Constraints for the timing models, written by the first session
set model_sdc $build_dir/handoff_model.sdc

proc check_written {files} {
  foreach file $files {
    if {![file exists $file] || [file size $file] == 0} {
      utl::error FLW 70 "$file is missing or empty"
    }
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Run with CORNER unset, this writes the abstract LEF, the physical netlist
# and the SDC. Run with CORNER=slow or CORNER=fast, it writes that corner's
# timing model. Each model gets a session of its own, because with both
# corners loaded the fast model takes the slow corner's clock-to-output.
if {![info exists ::env(CORNER)]} {
  read_corner_views
  read_db $build_dir/6_final.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # Netlist with fill and taps, for layout versus schematic at the top
  write_verilog $handoff_dir/blt_physical.v

  # Abstract
  #
  # The tool writes either every shape or whole layers. We take every shape
  # on the layers above the keep-out, and rebuild the obstructions below it,
  # so that the monitor hole stays open on M1 to M5 and the tracks that our
  # own M6 to M9 metal leaves free over it can be seen at the top.
  set shapes_lef $build_dir/handoff_shapes.lef
  write_abstract_lef -bloat_factor 0 $shapes_lef

  set open_area {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend open_area [[$box getTechLayer] getName] \
      [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![dict size $open_area]} {
    utl::error FLW 72 "No routing obstruction for the monitor keep-out in the database"
  }
  set placement_open {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend placement_open [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Die less the given open areas, as LEF rectangles
  proc outside_of {open} {
    set die [[ord::get_db_block] getDieArea]
    set area [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach hole $open {
      set area [odb::subtractSet $area $hole]
    }
    set lines {}
    foreach rect [odb::getRectangles $area] {
      lappend lines "     RECT  [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;"
    }
    return $lines
  }

  set stream [open $shapes_lef]
  set lines [split [read $stream] \n]
  close $stream
  set start [lsearch -exact $lines "  OBS"]
  set end [lsearch -exact -start $start $lines "  END"]
  if {$start < 0 || $end < 0} {
    utl::error FLW 73 "No OBS section in $shapes_lef"
  }

  set layer_order {}
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
      lappend layer_order $layer
    } elseif {[regexp {^\s+RECT\s} $line]} {
      dict lappend layer_shapes $layer $line
    } else {
      utl::error FLW 74 "Unexpected line in the OBS section of $shapes_lef: $line"
    }
  }
  foreach layer [dict keys $open_area] {
    if {$layer ni $layer_order} {
      lappend layer_order $layer
    }
  }

  set abstract [lrange $lines 0 $start]
  foreach layer $layer_order {
    lappend abstract "    LAYER $layer ;"
    if {[dict exists $open_area $layer]} {
      lappend abstract {*}[outside_of [dict get $open_area $layer]]
    } elseif {[[$tech findLayer $layer] getType] ne "ROUTING"} {
      lappend abstract {*}[outside_of $placement_open]
    } else {
      lappend abstract {*}[dict get $layer_shapes $layer]
    }
  }
  lappend abstract {*}[lrange $lines $end end]

  set stream [open $handoff_dir/blt.lef w]
  puts -nonewline $stream [join $abstract \n]
  close $stream
  file delete $shapes_lef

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

  # write_timing_model adds the delay of each port's driving cell to that
  # port's arcs, and the clock's driving cell to every arc, while the level
  # above times its own drivers into our pins. The models are therefore
  # written from a copy of the SDC without set_driving_cell.
  set stream [open $handoff_dir/blt.sdc]
  set sdc [split [read $stream] \n]
  close $stream
  set stream [open $model_sdc w]
  puts $stream [join [lsearch -all -inline -not -regexp $sdc {^set_driving_cell\s}] \n]
  close $stream

  check_written [list $handoff_dir/blt.lef $handoff_dir/blt_physical.v $handoff_dir/blt.sdc $model_sdc]
} else {
  set corner $::env(CORNER)
  if {$corner ni $corners} {
    utl::error FLW 71 "CORNER must be one of $corners"
  }
  read_single_corner_views $corner
  read_db $build_dir/6_final.odb
  read_spef $build_dir/6_final.$corner.spef
  set constraint_files [list $model_sdc]
  read_constraints

  array set library_suffix {slow ss fast ff}
  set library blt_$library_suffix($corner)
  write_timing_model -library_name $library -cell_name blt $handoff_dir/$library.lib
  check_written [list $handoff_dir/$library.lib]
}
