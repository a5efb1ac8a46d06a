source flow/config.tcl
set_thread_count $threads

suppress_message STA 1212
read_views
read_db $build_dir/3_2_scan_stitch.odb
read_constraints
check_constraints
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use_cells
set_max_fanout $max_fanout [current_design]

# Port buffers, then electrical repair
buffer_ports
estimate_parasitics -placement
repair_design

# Setup repair of the worst endpoint only. The write data paths to the banks
# share their logic, so this gains most of what a repair of every failing
# endpoint gains, in a fraction of its six minutes.
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing -setup -skip_last_gasp -repair_tns 0

# Legal placement
detailed_placement
check_placement -verbose

# Every supply pin on its net
global_connect
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 14 "$unconnected supply pins are unconnected"
}
write_db $build_dir/3_place.odb

# Reports at the slow corner with ideal clocks
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement

report_to $reports/place_timing.rpt {
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary
}
report_to $reports/place_paths.rpt {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
}
report_to $reports/place_design.rpt {
  report_design_area
  report_cell_usage
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Tie cells and their largest fanout
set ties 0
set tie_fanout 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  incr ties
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set tie_fanout [expr {max($tie_fanout, [llength [[$iterm getNet] getITerms]] - 1)}]
    }
  }
}
set stream [open $reports/place_design.rpt a]
puts $stream "\nTie cells: $ties, largest fanout $tie_fanout"
close $stream
puts "Tie cells: $ties, largest fanout $tie_fanout"

# Channel use: cell area over row area between each outer and inner column,
# taps left out
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  regexp {^g_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> bank
  set box [$inst getBBox]
  dict set columns [expr {($bank >> 2) & 1}] [expr {($bank >> 1) & 1}] [list [$box xMin] [$box xMax]]
}
set halo_dbu [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set stream [open $reports/place_channels.rpt w]
puts $stream [format "%-8s %10s %12s %12s %8s" channel width_um row_area_um2 cell_area_um2 use]
foreach side {0 1} name {west east} {
  set outer [dict get $columns $side 0]
  set inner [dict get $columns $side 1]
  if {$side == 0} {
    set x0 [expr {[lindex $outer 1] + $halo_dbu}]
    set x1 [expr {[lindex $inner 0] - $halo_dbu}]
  } else {
    set x0 [expr {[lindex $inner 1] + $halo_dbu}]
    set x1 [expr {[lindex $outer 0] - $halo_dbu}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    if {$overlap > 0} {
      set row_area [expr {$row_area + double($overlap) * [$box dy]}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [[$inst getMaster] getType] eq "CORE"} {
      set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
    }
  }
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  puts $stream [format "%-8s %10.2f %12.1f %12.1f %7.1f%%" $name [expr {($x1 - $x0) / sqrt($dbu2)}] \
    [expr {$row_area / $dbu2}] [expr {$cell_area / $dbu2}] [expr {100 * $cell_area / max(1.0, $row_area)}]]
}
close $stream

# Worst setup paths, each with the units it leaves and enters
proc unit_name {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return port
  }
  set inst [string range $pin_name 0 [expr {$slash - 1}]]
  set dot [string last . $inst]
  set unit [expr {$dot < 0 ? "top" : [string range $inst 0 [expr {$dot - 1}]]}]
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  return $unit
}

set pairs {}
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set levels [expr {([llength [get_property $path points]] - 2) / 2}]
  set pair "[unit_name $start] -> [unit_name $end]"
  if {[llength $worst] < 20} {
    lappend worst [format "%8.1f %4d  %s -> %s" $slack $levels $start $end]
  }
  if {![dict exists $pairs $pair]} {
    dict set pairs $pair [list $slack 0 $levels]
  }
  dict set pairs $pair [lreplace [dict get $pairs $pair] 1 1 [expr {[lindex [dict get $pairs $pair] 1] + 1}]]
}
set stream [open $reports/place_worst.rpt w]
puts $stream "Failing setup endpoints by the units they cross (slack of the worst, ps)\n"
puts $stream [format "%8s %9s %6s  %s" slack endpoints levels "from -> to"]
set ranked [lsort -real -index 1 [lmap pair [dict keys $pairs] {list $pair {*}[dict get $pairs $pair]}]]
foreach entry [lrange $ranked 0 19] {
  lassign $entry pair slack count levels
  puts $stream [format "%8.1f %9d %6d  %s" $slack $count $levels $pair]
}
puts $stream "\nThe 20 worst endpoints (slack in ps, logic levels)\n"
puts $stream [join $worst \n]
close $stream
