# Holds a placed blt database to the floorplan and scan targets
source flow/config.tcl
source scripts/layout_shapes.tcl

set placed_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set floorplan_file $build_dir/2_1_floorplan.odb
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

foreach file [list $placed_file $floorplan_file] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}
read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Utilization at floorplan, reported: the outline is fixed, so the share
# follows the netlist
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100 * $used / (double([$floorplan_core dx]) * [$floorplan_core dy])}]
puts [format "utilization: %.2f%% at floorplan" $utilization]

# Drop-in for release 1.1: the same die, core and pin boxes as its final
# database (run r16). PIN_REFERENCE replaces the table for the bad case.
set reference_file [expr {[info exists ::env(PIN_REFERENCE)] ? $::env(PIN_REFERENCE) : "flow/release_1_1_pins.tsv"}]
if {![file exists $reference_file]} {
  puts "FAIL input: $reference_file is missing"
  exit 1
}
set reference {}
set stream [open $reference_file]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    die - core {
      dict set reference [lindex $fields 0] [lrange $fields 1 end]
    }
    pin {
      dict lappend reference pins [lrange $fields 1 end]
    }
    default {
      puts "FAIL input: unread line in $reference_file: $line"
      exit 1
    }
  }
}
close $stream
foreach key {die core pins} {
  if {![dict exists $reference $key]} {
    puts "FAIL input: no $key in $reference_file"
    exit 1
  }
}
foreach {name box} [list die $die core $core] {
  set drawn [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  result outline_$name [expr {$drawn eq [dict get $reference $name]}] \
    "$name [lmap value $drawn {microns $value}] um, release 1.1 [lmap value [dict get $reference $name] {microns $value}] um"
}
set drawn_pins [signal_pin_boxes $block]
set moved {}
foreach pin [lsort [dict get $reference pins]] drawn [lsort $drawn_pins] {
  if {$pin ne $drawn} {
    lappend moved "[lindex $drawn 0] at {[lrange $drawn 1 end]}, release 1.1 {[lrange $pin 1 end]}"
  }
}
result pin_positions [expr {![llength $moved]}] \
  "[llength $drawn_pins] pin boxes, release 1.1 [llength [dict get $reference pins]], [llength $moved] differ [lrange $moved 0 2]"

# Aspect ratio 1.2:1 of the die, which is the outline the abstract gives,
# within 0.1% (the die is rounded to whole rows and tracks)
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
result aspect [expr {abs($aspect - 1.2) <= 0.0012}] \
  [format "die %.3f x %.3f um, %.4f:1 (core %.3f x %.3f um)" $die_width $die_height $aspect $core_width $core_height]

# Monitor keep-out: a 24 um square hard blockage centered at 40% of the die's
# width and 55% of its height, with no cell inside and a routing blockage on
# each of M1 to M5
set keepout_x [expr {[$die xMin] + 0.40 * [$die dx]}]
set keepout_y [expr {[$die yMin] + 0.55 * [$die dy]}]
set half [expr {12.0 * $dbu}]
set kx0 [expr {$keepout_x - $half}]
set ky0 [expr {$keepout_y - $half}]
set kx1 [expr {$keepout_x + $half}]
set ky1 [expr {$keepout_y + $half}]
set tolerance [expr {0.01 * $dbu}]

set found 0
set centers {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || ![overlaps $box $kx0 $ky0 $kx1 $ky1]} {
    continue
  }
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lappend centers [format "%.3f %.3f" [microns $center_x] [microns $center_y]]
  if {abs($center_x - $keepout_x) <= $tolerance && abs($center_y - $keepout_y) <= $tolerance &&
      abs([$box getDX] - 2 * $half) <= $tolerance && abs([$box getDY] - 2 * $half) <= $tolerance} {
    set found 1
  }
}
result keepout_placement $found [format "24 um hard blockage centered at %.3f %.3f wanted, found centers {%s}" \
  [microns $keepout_x] [microns $keepout_y] [join $centers ", "]]

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend inside [$inst getName]
  }
}
result keepout_cells [expr {![llength $inside]}] "[llength $inside] cells inside [lrange $inside 0 4]"

foreach layer {M1 M2 M3 M4 M5} {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $kx0 + $tolerance && [$box yMin] <= $ky0 + $tolerance &&
        [$box xMax] >= $kx1 - $tolerance && [$box yMax] >= $ky1 - $tolerance} {
      set found 1
    }
  }
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer && [overlaps $box $kx0 $ky0 $kx1 $ky1]} {
          incr wires
        }
      }
    }
  }
  result keepout_$layer [expr {$found && !$wires}] "routing blockage [expr {$found ? "present" : "missing"}], $wires supply shapes inside"
}

# Pin sides, layers and bus order. West and east pins beside an outer bank
# column must be on M6, since the banks block M1 to M4.
set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin] || [$core xMax] - [$box xMax] < round(0.054 * $dbu)} {
      lappend covered [list [$box yMin] [$box yMax]]
    }
  }
}

set west_ports {cmd_ cpl_ pb_}
set east_ports {ld_ st_}
set wrong {}
set disorder {}
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge other
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  }
  set prefix [lindex [regexp -inline {^[a-z]+_} $name] 0]
  set side north
  if {$prefix in $west_ports} {
    set side west
  } elseif {$prefix in $east_ports} {
    set side east
  }
  if {$edge ne $side} {
    lappend wrong "$name on $edge, not $side"
  }
  if {$side eq "north" && $layer ne "M5" || $side ne "north" && $layer ni {M4 M6}} {
    lappend wrong "$name on $layer"
  }
  foreach span $covered {
    if {$side ne "north" && $layer ne "M6" && $y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      lappend wrong "$name on $layer beside a bank"
    }
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base [list $index [expr {$side eq "north" ? $x : $y}]]
  }
}
dict for {base bits} $buses {
  set along [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  if {$along ne [lsort -integer $along] && $along ne [lsort -integer -decreasing $along]} {
    lappend disorder $base
  }
}
result pin_sides [expr {![llength $wrong]}] "[llength $wrong] misplaced [lrange $wrong 0 4]"
result pin_order [expr {![llength $disorder]}] "buses out of order: [llength $disorder] $disorder"

set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_box [lindex [$clock_pin getBoxes] 0]
set clock_offset [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
result clock_pin [expr {abs($clock_offset) <= 1.0}] [format "clk %.2f um from the middle of the north edge" $clock_offset]

# Banks: outer columns flush with the core edges, inner columns across a 12 um
# channel, top row unflipped, bottom row flipped in y, none rotated, all on the
# row and site grid
set site_dbu [expr {round(0.054 * $dbu)}]
set row_dbu [expr {round(0.27 * $dbu)}]
set channel_dbu [expr {round(12.0 * $dbu)}]
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  incr banks
  set name [$inst getName]
  if {![regexp {^g_bank\\?\[(\d+)\\?\]\.} $name -> bank]} {
    result bank_$name 0 "not a bank instance name"
    continue
  }
  set side [expr {($bank >> 2) & 1}]
  set column [expr {($bank >> 1) & 1}]
  set row [expr {$bank & 1}]
  set expected [lindex {R0 MX MY R180} [expr {2 * ($side == $column) + $row}]]
  set box [$inst getBBox]
  set width [$box getDX]
  set problems {}

  if {[$inst getOrient] ne $expected} {
    lappend problems "orientation [$inst getOrient], expected $expected"
  }
  if {$side == 0} {
    set outer_edge [expr {[$box xMin] - [$core xMin]}]
    set inner_edge [expr {[$box xMin] - [$core xMin] - $width - $channel_dbu}]
  } else {
    set outer_edge [expr {[$core xMax] - [$box xMax]}]
    set inner_edge [expr {[$core xMax] - [$box xMax] - $width - $channel_dbu}]
  }
  set offset [expr {$column == 0 ? $outer_edge : $inner_edge}]
  if {$offset < 0 || $offset >= $site_dbu} {
    lappend problems [format "column off by %.3f um" [microns $offset]]
  }
  set vertical [expr {$row == 0 ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  if {$vertical < 0 || $vertical >= $row_dbu} {
    lappend problems [format "%.3f um from the core's %s edge" [microns $vertical] [expr {$row == 0 ? "top" : "bottom"}]]
  }
  if {([$box xMin] - [$core xMin]) % $site_dbu || ([$box yMin] - [$core yMin]) % $row_dbu} {
    lappend problems "off the row grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  result bank$bank [expr {![llength $problems]}] [format "%s at %.3f %.3f %s %s" $name \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] [join $problems ", "]]
}
result banks [expr {$banks == 8}] "$banks banks"

# Signals on M1 to M7 only
set top_signal [lindex $signal_layers 1]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set block_top [$block getMaxRoutingLayer]
set high_pins {}
foreach box [signal_pin_boxes $block] {
  if {[[$tech findLayer [lindex $box 1]] getRoutingLevel] > 7} {
    lappend high_pins [lindex $box 0]
  }
}
result routing_layers [expr {$top_level <= 7 && $block_top <= 7 && ![llength $high_pins]}] \
  "flow top layer $top_signal, block top level $block_top, [llength $high_pins] signal pins above M7"

# Scan: every flop on one of 16 chains from scan_in[i] to scan_out[i], lengths
# within one of each other, and every scan enable driven from scan_en.
# Chains are traced through the buffers and inverters that repair inserts.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc source_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return ""
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set flops {}
set enables_off 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  }
  if {[regexp {^(SDFH|ICG)} $master] && [source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr enables_off
  }
}
result scan_enable [expr {!$enables_off}] "$enables_off scan enables not driven from scan_en"

set chains 16
set lengths {}
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  while {1} {
    set next [sinks $net]
    set shift {}
    set ports {}
    foreach sink $next {
      if {[string match *dbBTerm* $sink]} {
        lappend ports [$sink getName]
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        lappend shift $sink
      }
    }
    if {[llength $shift] != 1} {
      break
    }
    set flop [[lindex $shift 0] getInst]
    if {![dict exists $flops [$flop getName]] || [dict get $flops [$flop getName]]} {
      lappend broken "chain $chain revisits [$flop getName]"
      break
    }
    dict set flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {"scan_out\[$chain\]" ni $ports} {
    lappend broken "chain $chain ends at '$ports' after $length flops"
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
result scan_chains [expr {![llength $broken] && [llength $lengths] == $chains && !$unchained && $spread <= 1}] \
  "[llength $lengths] chains of [lsort -unique -integer $lengths] flops, $unchained flops unchained [lrange $broken 0 3]"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
