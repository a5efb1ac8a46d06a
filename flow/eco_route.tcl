source flow/config.tcl
set_thread_count $route_threads

read_cell_lefs
read_db $::env(ECO_ROUTE_INPUT)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# The router's first pass rips up and reroutes every regular net in every
# tile, wires or not, which took over 24 minutes and 28 GB on this block. Every
# routed net is therefore held as special wires of the same shapes, which the
# router keeps as fixed metal, so that it routes only the nets that have guides
# and no wire.

# Shapes of a routed wire: {layer x1 y1 x2 y2} for wires and patches,
# {via x y} for vias
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set patches ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last ""
      } \
      $odb::dbWireDecoder_RULE {
        set width [[$decoder getRule] getWidth]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {$last ne ""} {
          lassign $last last_x last_y last_extension
          set half [expr {$width / 2}]
          if {$y == $last_y} {
            lassign [lsort -integer [list $x $last_x]] low high
            set low_extension [expr {$x < $last_x ? $extension : $last_extension}]
            set high_extension [expr {$x < $last_x ? $last_extension : $extension}]
            lappend shapes [list $layer [expr {$low - $low_extension}] [expr {$y - $half}] \
              [expr {$high + $high_extension}] [expr {$y + $half}]]
          } else {
            lassign [lsort -integer [list $y $last_y]] low high
            set low_extension [expr {$y < $last_y ? $extension : $last_extension}]
            set high_extension [expr {$y < $last_y ? $last_extension : $extension}]
            lappend shapes [list $layer [expr {$x - $half}] [expr {$low - $low_extension}] \
              [expr {$x + $half}] [expr {$high + $high_extension}]]
          }
        }
        set last [list $x $y $extension]
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        lassign $last x y
        lappend shapes [list $via $x $y]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set width [$layer getWidth]
        set last [list $x $y [expr {$width / 2}]]
      } \
      $odb::dbWireDecoder_RECT {
        # The decoder's patch offsets are not reachable from Tcl, so they are
        # read from the wire's own entries, which hold them in the same order
        if {$patches eq ""} {
          set patches {}
          for {set entry 0} {$entry < [$wire length]} {incr entry} {
            if {([$wire getOpcode $entry] & 0x1f) == 0x0e} {
              lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$entry + $offset}]}]
            }
          }
        }
        set patches [lassign $patches patch]
        lassign $patch left bottom right top
        lassign $last x y
        lappend shapes [list $layer [expr {$x + $left}] [expr {$y + $bottom}] \
          [expr {$x + $right}] [expr {$y + $top}]]
      }
  }
  return $shapes
}

# Nets to route: those with guides and no wire
set to_route {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
    lappend to_route $net
  }
}
puts "ECO: [llength $to_route] nets to route"
set output $::env(ECO_ROUTE_OUTPUT)
# The router's markers and the names of the routed nets, for the check
# session (flow/eco_check.tcl)
set marker_report $reports/[file rootname [file tail $output]]_drc.rpt
set routed_list $reports/[file rootname [file tail $output]]_routed.txt
file delete $marker_report
set stream [open $routed_list w]
foreach net $to_route {
  puts $stream [$net getName]
}
close $stream
if {![llength $to_route]} {
  write_db $output
  exit
}

# The router checks corner spacing (LEF58_CORNERSPACING on M2 and M3) against
# obstructions but not against special wires, so in run r13 every route pass
# left new wires on held corners for the next pass to find. Held M2 and M3
# shapes within a gcell of the guides of the nets to route are therefore also
# copied into obstructions for the run (run e04).
set corner_layers {M2 M3}
set gcell_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
set near {}
foreach net $to_route {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [expr {[$box xMin] / $gcell - 1}]} {$x <= [$box xMax] / $gcell + 1} {incr x} {
      for {set y [expr {[$box yMin] / $gcell - 1}]} {$y <= [$box yMax] / $gcell + 1} {incr y} {
        dict set near $x,$y 1
      }
    }
  }
}

# M2 and M3 rectangles of a held shape that lie in the gcells above
proc corner_rects {shape} {
  global corner_layers gcell near
  set rects {}
  if {[llength $shape] == 3} {
    lassign $shape via via_x via_y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $corner_layers} {
        lappend rects [list $layer [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
          [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
      }
    }
  } elseif {[[lindex $shape 0] getName] in $corner_layers} {
    lappend rects $shape
  }
  set found {}
  foreach rect $rects {
    lassign $rect layer x1 y1 x2 y2
    set hit 0
    for {set x [expr {$x1 / $gcell}]} {!$hit && $x <= $x2 / $gcell} {incr x} {
      for {set y [expr {$y1 / $gcell}]} {$y <= $y2 / $gcell} {incr y} {
        if {[dict exists $near $x,$y]} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend found $rect
    }
  }
  return $found
}

# Held nets lose their guides for the run, since the router rejects guides of
# a special net (DRT-0218)
set held {}
set guides {}
set obstructions_before [llength [$block getObstructions]]
set corner_copies {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    odb::dbSBox_create $swire {*}$shape NONE
    foreach rect [corner_rects $shape] {
      lappend corner_copies [odb::dbObstruction_create $block {*}$rect]
    }
  }
  foreach guide [$net getGuides] {
    lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  dict set held $net [list $wire [$wire length] [$wire count]]
  $wire detach
  $net setSpecial
}
puts "ECO: [dict size $held] routed nets held, [llength $corner_copies] M2 and M3 shapes copied into obstructions"

# Access points come from the repair stage's pin_access. The router's own pin
# access crashes on held nets when it writes their access points back
# (updateDbAccessPoints).
# The route stops after iteration 4. In run r13's first pass the later
# iterations took 14 of its 19 minutes and its peak of 22 GB in sweeps of the
# whole block, and they left 18 markers against held wires where iteration 4
# had left 12. Such markers go to the next pass with both nets released.
set start [clock seconds]
detailed_route -no_pin_access -output_drc $marker_report -droute_end_iter 4 -verbose 1
puts "ECO: detailed route [expr {[clock seconds] - $start}] s"

# Copies removed
foreach obstruction $corner_copies {
  odb::dbObstruction_destroy $obstruction
}
if {[llength [$block getObstructions]] != $obstructions_before} {
  utl::error FLW 82 "ECO route: [llength [$block getObstructions]] obstructions after the route, $obstructions_before before"
}

# Held nets back to their own wires and guides
dict for {net record} $held {
  lassign $record wire length count
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 73 "The router wrote a wire on held net [$net getName]"
  }
  $wire attach $net
  if {[$wire length] != $length || [$wire count] != $count} {
    utl::error FLW 74 "Held net [$net getName] changed its wire"
  }
}
foreach guide $guides {
  lassign $guide net layer via_layer box congested jumper to_term
  set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $restored setIsJumper $jumper
  $restored setIsConnectedToTerm $to_term
}
global_connect

# Every net with two pins or more must end up routed
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "ECO: [$net getName] has no wire"
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 75 "$unrouted nets without wires after the ECO route"
}

write_db $output
