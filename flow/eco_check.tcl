# Design-rule check of the nets that an ECO route pass routed, in a session
# of its own after the route (flow/eco_route.tcl).
#
# The route pass holds every other net as special wires, against which the
# router does not check corner spacing (run r12: 19 corner-spacing markers on
# M2 and M3 that the router did not report). Since run e04 the pass copies the
# held M2 and M3 shapes around the routed nets into obstructions, which the
# router does check. This check reads the database with every net a regular
# one again and catches whatever the copies miss. It must run in a new
# session, because in the route's session it would check the design that the
# router loaded, with the held nets still special. A check of the whole block
# took 42 GB, so the checker runs on square tiles that the nets' guides touch.
source flow/config.tcl
set_thread_count $route_threads

set eco_check_tile_um 36.0
set eco_check_halo_um 1.0

# Markers of a report in the router's format that name one of the given
# names (a dict; an empty one takes every marker), each as
# {type layer {x1 y1 x2 y2} {net ...}}
proc read_markers {text names} {
  set markers {}
  set lines [split $text \n]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^violation type: (.+)$} $line -> type]} {
      utl::error FLW 78 "ECO check: unexpected line in a marker report: $line"
    }
    set sources [lindex $lines [incr i]]
    set where [lindex $lines [incr i]]
    if {![regexp {^\s*srcs:(.*)$} $sources -> sources] ||
        ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $where -> x1 y1 x2 y2 layer]} {
      utl::error FLW 79 "ECO check: unexpected marker in a report: $line / $sources / $where"
    }
    set marker_nets {}
    set ours [expr {![dict size $names]}]
    # Split on spaces: as a Tcl list, the names' escaped brackets would lose
    # their backslashes, which the database's names keep
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend marker_nets $name
        if {[dict exists $names $name]} {
          set ours 1
        }
      }
    }
    if {$ours} {
      lappend markers [list $type $layer [list $x1 $y1 $x2 $y2] [lsort -unique $marker_nets]]
    }
  }
  return $markers
}

# Markers of the checker that name one of the given nets, each as
# {type layer {x1 y1 x2 y2} {net ...}}; every marker of the checked tiles
# goes to $report as the checker writes it.
proc eco_markers {nets report} {
  global eco_check_tile_um eco_check_halo_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {round($eco_check_tile_um * $dbu)}]
  set halo [expr {round($eco_check_halo_um * $dbu)}]
  set die [$block getDieArea]

  set names {}
  set tiles {}
  foreach net $nets {
    dict set names [$net getName] 1
    set guides [$net getGuides]
    if {![llength $guides]} {
      utl::error FLW 76 "ECO check: [$net getName] has no guides to bound its wires"
    }
    foreach guide $guides {
      set box [$guide getBox]
      for {set x [expr {([$box xMin] - $halo) / $tile}]} {$x <= ([$box xMax] + $halo) / $tile} {incr x} {
        for {set y [expr {([$box yMin] - $halo) / $tile}]} {$y <= ([$box yMax] + $halo) / $tile} {incr y} {
          if {$x >= 0 && $y >= 0} {
            dict set tiles [list $x $y] 1
          }
        }
      }
    }
  }

  set markers {}
  set text ""
  set tile_report [file rootname $report]_tile.rpt
  foreach key [lsort -dictionary [dict keys $tiles]] {
    lassign $key x y
    # Tiles overlap by the halo, so that a marker on a tile's edge is seen
    set box [list [expr {max([$die xMin], $x * $tile - $halo)}] [expr {max([$die yMin], $y * $tile - $halo)}] \
      [expr {min([$die xMax], ($x + 1) * $tile + $halo)}] [expr {min([$die yMax], ($y + 1) * $tile + $halo)}]]
    file delete $tile_report
    drt::check_drc -box $box -output_file $tile_report
    if {![file exists $tile_report]} {
      utl::error FLW 77 "ECO check: the checker wrote no report for tile $box"
    }
    set stream [open $tile_report]
    set tile_text [read $stream]
    close $stream
    append text $tile_text
    foreach marker [read_markers $tile_text $names] {
      # A marker on a tile overlap is read twice
      if {$marker ni $markers} {
        lappend markers $marker
      }
    }
  }
  file delete $tile_report
  set stream [open $report w]
  puts -nonewline $stream $text
  close $stream
  puts "ECO check: [dict size $tiles] tiles, [llength $markers] markers on the routed nets"
  return $markers
}

read_cell_lefs
read_db $::env(ECO_CHECK_INPUT)
set block [ord::get_db_block]
set reports $build_dir/reports
set routed [file rootname [file tail $::env(ECO_CHECK_INPUT)]]
set marker_report $reports/${routed}_drc.rpt
set routed_list $reports/${routed}_routed.txt
set check_report $reports/${routed}_check.rpt
file delete $check_report
if {![file exists $routed_list]} {
  utl::error FLW 81 "ECO check: no list of routed nets, $routed_list"
}
set stream [open $routed_list]
set to_check {}
foreach name [split [string trim [read $stream]] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 80 "ECO check: no net $name in the database"
  }
  lappend to_check $net
}
close $stream
puts "ECO check: [llength $to_check] routed nets"

# Markers that decide: the router's own, and the checker's between two nets
# or more. A marker of the checker's on one net alone does not decide, since
# the router routed that net as a regular one and checked it whole: in the
# checker's trial on run r12's database, one input net's M5 end-of-line
# marker stood through a new route of that net with none from the router,
# and sign-off's routing check reported none there.
set router_markers {}
if {[file exists $marker_report]} {
  set stream [open $marker_report]
  set router_markers [read_markers [read $stream] {}]
  close $stream
}
set start [clock seconds]
set checker_markers {}
if {[llength $to_check]} {
  set checker_markers [eco_markers $to_check $check_report]
}
set markers $router_markers
set one_net 0
foreach marker $checker_markers {
  lassign $marker type layer box names
  if {[llength $names] > 1} {
    lappend markers $marker
  } else {
    puts "ECO checker's marker on one net: $type on $layer at $box, [join $names {, }]"
    incr one_net
  }
}
set marker_nets {}
foreach marker $markers {
  lassign $marker type layer box names
  puts "ECO marker: $type on $layer at $box, [join $names {, }]"
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 80 "ECO check: no net $name in the database"
    }
    if {![$net isSpecial] && $net ni $marker_nets} {
      lappend marker_nets $net
    }
  }
}
puts "ECO check: router [llength $router_markers] markers; checker [expr {[llength $checker_markers] - $one_net}] markers between nets and $one_net on one net ([expr {[clock seconds] - $start}] s); [llength $marker_nets] nets in markers"

# A marker against a held wire stays, because the router may not move that
# wire. With ECO_ROUTE_AGAIN=1 every net in a marker, held or not, loses its
# wire and keeps its guides for the next pass; without it, the stage fails.
if {[info exists ::env(ECO_ROUTE_AGAIN)] && $::env(ECO_ROUTE_AGAIN)} {
  foreach net $marker_nets {
    puts "ECO: [$net getName] routed again"
    odb::dbWire_destroy [$net getWire]
  }
} elseif {[llength $markers] > 0} {
  utl::error FLW 71 "[llength $markers] markers on the nets of the last ECO route pass, see $marker_report and $check_report"
}

write_db $::env(ECO_CHECK_OUTPUT)
