# Markers of the router's checker on a routed database, by rule, layer and objects
source flow/config.tcl

set database [expr {[info exists ::env(MARKERS_DB)] ? $::env(MARKERS_DB) : "$build_dir/5_2_route.odb"}]
set reports [expr {[info exists ::env(MARKERS_DIR)] ? $::env(MARKERS_DIR) : "$build_dir/reports"}]
set threads [expr {[info exists ::env(MARKERS_THREADS)] ? $::env(MARKERS_THREADS) : 4}]
set gcell_um [expr {[info exists ::env(MARKERS_GCELL)] ? $::env(MARKERS_GCELL) : ""}]
if {![file exists $database]} {
  utl::error FLW 90 "Route markers: no database $database"
}
file mkdir $reports
set_thread_count $threads

read_cell_lefs
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The checker lays tiles of its own on the gcell grid. MARKERS_GCELL (um)
# replaces the grid in this session only, so that those tiles move and a
# marker that belongs to the layout can be told from one that moves with them.
set name route_markers
if {$gcell_um ne ""} {
  set step [expr {round($gcell_um * $dbu)}]
  set grid [$block getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  set name route_markers_gcell$gcell_um
}

# Objects named by a marker, each as {kind name}, the name as the report
# writes it. Brackets stay escaped, as in the database.
proc marker_objects {sources} {
  global block
  set objects {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^([a-z]+):(.+)$} $source -> prefix name]} {
      lappend objects [list other $source]
      continue
    }
    switch $prefix {
      net {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          lappend objects [list unknown $name]
        } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
          lappend objects [list supply $name]
        } elseif {[$net getNonDefaultRule] ne "NULL"} {
          lappend objects [list ndr $name]
        } elseif {[$net getSigType] eq "CLOCK"} {
          lappend objects [list clock $name]
        } else {
          lappend objects [list net $name]
        }
      }
      inst {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          lappend objects [list unknown $name]
        } elseif {[[$inst getMaster] isBlock]} {
          lappend objects [list macro $name]
        } else {
          lappend objects [list cell $name]
        }
      }
      default {
        lappend objects [list $prefix $name]
      }
    }
  }
  return [lsort -unique $objects]
}

# Class of a marker: "one net" for a single signal net, else the kinds of its
# objects joined, as in net-supply. Clock nets, with the tree's non-default
# rule (ndr) or without, count as nets here and are counted apart in the table.
proc marker_class {objects} {
  set kinds [lmap object $objects {string map {clock net ndr net} [lindex $object 0]}]
  if {[llength $objects] == 1 && $kinds eq "net"} {
    return "one net"
  }
  return [join [lsort $kinds] -]
}

# Tiles of 36 um with a 1 um halo, as in the ECO check, keep the session near
# 7 GB on 4 threads
set tile_um 36.0
set halo_um 1.0
set tile [expr {round($tile_um * $dbu)}]
set halo [expr {round($halo_um * $dbu)}]
set columns [expr {([$die dx] + $tile - 1) / $tile}]
set rows [expr {([$die dy] + $tile - 1) / $tile}]
set tile_report $reports/${name}_tile.rpt

set markers {}
set seen {}
set start [clock seconds]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x1 [expr {[$die xMin] + $column * $tile}]
    set y1 [expr {[$die yMin] + $row * $tile}]
    set x2 [expr {min([$die xMax], $x1 + $tile)}]
    set y2 [expr {min([$die yMax], $y1 + $tile)}]
    set box [list [expr {max([$die xMin], $x1 - $halo)}] [expr {max([$die yMin], $y1 - $halo)}] \
      [expr {min([$die xMax], $x2 + $halo)}] [expr {min([$die yMax], $y2 + $halo)}]]
    file delete $tile_report
    drt::check_drc -box $box -output_file $tile_report
    if {![file exists $tile_report]} {
      utl::error FLW 91 "Route markers: the checker wrote no report for tile $box"
    }
    set stream [open $tile_report]
    set lines [split [read $stream] \n]
    close $stream

    set found 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
      set line [lindex $lines $i]
      if {[string trim $line] eq ""} {
        continue
      }
      set sources [lindex $lines [incr i]]
      set where [lindex $lines [incr i]]
      if {![regexp {^violation type: (.+)$} $line -> type] ||
          ![regexp {^\s*srcs:(.*)$} $sources -> sources] ||
          ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $where -> left bottom right top layer]} {
        utl::error FLW 92 "Route markers: unexpected marker in a report: $line / $sources / $where"
      }

      # A marker belongs to the tile that holds its centre, which drops the
      # copies in the halo
      set centre_x [expr {round(($left + $right) / 2.0 * $dbu)}]
      set centre_y [expr {round(($bottom + $top) / 2.0 * $dbu)}]
      if {$centre_x < $x1 || $centre_y < $y1 ||
          ($centre_x >= $x2 && $x2 < [$die xMax]) || ($centre_y >= $y2 && $y2 < [$die yMax])} {
        continue
      }
      set sources [string trim $sources]
      set key [list $type $layer $left $bottom $right $top $sources]
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      set objects [marker_objects $sources]
      lappend markers [list $type $layer $left $bottom $right $top [marker_class $objects] $objects $sources]
      incr found
    }
    puts "Route markers: tile $column $row, $found markers"
  }
}
file delete $tile_report
set seconds [expr {[clock seconds] - $start}]
puts "Route markers: [expr {$columns * $rows}] tiles of $tile_um um, [llength $markers] markers, $seconds s"

# Markers in the checker's own format
set stream [open $reports/$name.rpt w]
foreach marker $markers {
  lassign $marker type layer left bottom right top class objects sources
  puts $stream "violation type: $type"
  puts $stream "\tsrcs: $sources"
  puts $stream "\tbbox = ($left, $bottom) - ($right, $top) on Layer $layer"
}
close $stream

# One line a marker, with its size and class
set stream [open $reports/$name.tsv w]
puts $stream [join {type layer x1 y1 x2 y2 dx_nm dy_nm class objects} \t]
foreach marker $markers {
  lassign $marker type layer left bottom right top class objects
  set width [expr {round(($right - $left) * 1000)}]
  set height [expr {round(($top - $bottom) * 1000)}]
  set names [join [lmap object $objects {join $object :}] " "]
  puts $stream [join [list $type $layer $left $bottom $right $top $width $height $class $names] \t]
}
close $stream

# Counts by rule, layer and class
set count {}
set by_class {}
set clock_markers 0
set ndr_markers 0
foreach marker $markers {
  lassign $marker type layer left bottom right top class objects
  dict incr count [list $type $layer $class]
  dict incr by_class $class
  set kinds [lmap object $objects {lindex $object 0}]
  if {"clock" in $kinds || "ndr" in $kinds} {
    incr clock_markers
  }
  if {"ndr" in $kinds} {
    incr ndr_markers
  }
}
set grid_line [expr {$gcell_um eq "" ? "the database's gcell grid" : "a gcell grid of $gcell_um um"}]
set stream [open $reports/$name.txt w]
puts $stream "Router checker markers on $database, $grid_line"
puts $stream ""
puts $stream [format "%-24s %-6s %-16s %7s" Rule Layer Objects Markers]
foreach key [lsort -dictionary [dict keys $count]] {
  lassign $key type layer class
  puts $stream [format "%-24s %-6s %-16s %7d" $type $layer $class [dict get $count $key]]
}
puts $stream ""
foreach class [lsort [dict keys $by_class]] {
  puts $stream [format "%-48s %7d" $class [dict get $by_class $class]]
}
puts $stream [format "%-48s %7d" "naming a clock net" $clock_markers]
puts $stream [format "%-48s %7d" "naming a clock net with a non-default rule" $ndr_markers]
puts $stream [format "%-48s %7d" total [llength $markers]]
close $stream
puts "Route markers: [llength $markers] markers, see $reports/$name.txt"

# Wires and vias for scripts/route_markers.py, which measures the drawn metal
# at each marker
write_def $reports/route_markers.def
