# Setup endpoints sorted by pipeline stage, sourced into a timed session

# Stage of a path, from its start and end pins
proc path_stage {start end} {
  if {![string match */* $start]} {
    return ports
  }
  if {![string match */* $end]} {
    return ports
  }
  if {[regexp {/(ENA|SE)$} $end] || [string match *g_clock_enable* $end]} {
    return "gate enables"
  }
  if {[string match *u_macro/* $end]} {
    if {[regexp {u_write_queue|u_control\.writer|u_backend} $start]} {
      return write
    }
    if {[regexp {u_blit\.} $start]} {
      return A1
    }
    return "bank, other"
  }
  foreach {pattern stage} {
    *u_gather_*.g_window* G1
    *u_gather_*.taps* G2
    *u_filter_west.* F1
    *u_filter_east.* F1
    *u_filter_center.pixels* F3
    *u_filter_center.* F2
    *u_merge.* W
    *u_write_queue.* W
    *u_sequencer.* A0
    *u_group_pipe.* A0
    *u_arbiter.* A0
  } {
    if {[string match $pattern $end]} {
      return $stage
    }
  }
  return control
}

# Writes one line per stage: the endpoints under the given setup slack, their
# total, and the stage's worst path. Slacks are in the SDC's unit (ps).
proc report_stage_slack {file {limit 0.0}} {
  set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1]
  set stages {A0 A1 G1 G2 F1 F2 F3 W write ports "gate enables" "bank, other" control}
  foreach stage $stages {
    set count($stage) 0
    set total($stage) 0.0
  }
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set stage [path_stage $start $end]
    if {$slack < $limit} {
      incr count($stage)
      set total($stage) [expr {$total($stage) + min(0.0, $slack)}]
    }
    if {![info exists worst($stage)] || $slack < [lindex $worst($stage) 0]} {
      set worst($stage) [list $slack $start $end]
    }
  }
  set stream [open $file w]
  puts $stream [format "Setup endpoints by stage: %d timed, counted under %.1f ps" [llength $paths] $limit]
  puts $stream [format "%-12s %8s %10s %12s  %s" stage endpoints "worst ps" "total ps" "worst path"]
  foreach stage $stages {
    if {![info exists worst($stage)]} {
      puts $stream [format "%-12s %8d %10s %12s" $stage 0 - -]
      continue
    }
    lassign $worst($stage) slack start end
    puts $stream [format "%-12s %8d %10.1f %12.1f  %s -> %s" $stage $count($stage) $slack $total($stage) $start $end]
  }
  close $stream
}
