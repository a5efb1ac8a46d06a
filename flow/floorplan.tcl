source flow/config.tcl
set_thread_count $threads

suppress_message STA 1212
read_views
read_verilog $build_dir/synth.v
link_design $design
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# Outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Rows are 0.27 um and the M4 tracks 0.048 um, which repeat together every
# 2.16 um. An unflipped macro's pins are on track at multiples of 2.16 um and a
# flipped one's 1.08 um above, so the core starts 1.08 um above a multiple and
# its height is a multiple plus 1.08 um, so that the top macros also end
# within a row of the top. The die, which the abstract gives as the block's
# size, is 1.2:1. With the margins below, every such height gives a core width
# on the 0.216 um grid of four sites, so the ratio is exact, and the height is
# the one whose core comes nearest 46% utilization.
set utilization 0.46
set aspect 1.2
set row_height 0.27
set site_width 0.054
set track_period 2.16
set margin_x $track_period
set margin_y [expr {$track_period * 1.5}]
set used_area [expr {$cell_area + $macro_area}]
set best ""
for {set periods 60} {$periods <= 120} {incr periods} {
  set height [expr {$periods * $track_period + $track_period / 2}]
  set die_height [expr {$height + 2 * $margin_y}]
  set width [expr {round(($aspect * $die_height - 2 * $margin_x) / ($site_width * 4)) * $site_width * 4}]
  set miss [expr {abs($used_area / ($width * $height) - $utilization)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $width $height]
  }
}
lassign $best - width height

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

puts [format "Outline: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um (%.4f:1, %.1f um2), core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $die_x1 $die_y1 [expr {$die_x1 / $die_y1}] [expr {$die_x1 * $die_y1}] \
  $width $height [expr {100 * $used_area / ($width * $height)}]]

# Tile-memory banks
#
# bank = {y[0], y[1], w[0]}: bank[2] picks the side (west or east), bank[1] the
# column (outer or inner) and bank[0] the row (top or bottom). Outer west and
# inner east columns face east, the others face west, and the bottom row is
# flipped in y so that the read pins of each column pair meet in the middle.
set channel 12.0
set halo 2.0
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set column_step [snap_up [expr {$sram_width + $channel}] $site_width]
set east_outer_x [expr {$core_x0 + floor(($width - $sram_width) / $site_width + 1e-9) * $site_width}]
set column_x [list \
  [list $core_x0 [expr {$core_x0 + $column_step}]] \
  [list $east_outer_x [expr {$east_outer_x - $column_step}]]]
set top_y [expr {floor(($core_y1 - $sram_height) / $track_period + 1e-9) * $track_period}]
set row_y [list $top_y $core_y0]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {^g_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> bank]} {
    utl::error FLW 2 "[$inst getName] is not a tile-memory bank"
  }
  set side [expr {($bank >> 2) & 1}]
  set column [expr {($bank >> 1) & 1}]
  set row [expr {$bank & 1}]
  set faces_east [expr {$side == $column}]
  set orient [lindex {R0 MX MY R180} [expr {2 * $faces_east + $row}]]
  set x [lindex $column_x $side $column]
  set y [lindex $row_y $row]

  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [to_dbu $halo] [to_dbu $halo] [to_dbu $halo] [to_dbu $halo]
  lappend banks $bank
  puts [format "Bank %d: %s at %.3f %.3f %s" $bank [$inst getName] $x $y $orient]
}
if {[lsort -integer $banks] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 3 "Expected banks 0 to 7, found [lsort -integer $banks]"
}

# Every macro inside the core, on the row and site grid, clear of the others
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 4 "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [to_dbu $site_width] || ([$box yMin] - [$core yMin]) % [to_dbu $row_height]} {
    utl::error FLW 5 "$name is off the row grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    utl::error FLW 6 "$name is rotated"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set gap [to_dbu [expr {2 * $halo}]]
    if {[$box xMin] < [$other_box xMax] + $gap && [$other_box xMin] < [$box xMax] + $gap &&
        [$box yMin] < [$other_box yMax] + $gap && [$other_box yMin] < [$box yMax] + $gap} {
      utl::error FLW 7 "$name and [$other getName] overlap within their halos"
    }
  }
}

# Monitor keep-out: the 20 um hole and its 2 um halo take no cells and no
# wires on M1 to M5
set keepout_size 24.0
set keepout_x [expr {0.40 * $die_x1 - $keepout_size / 2}]
set keepout_y [expr {0.55 * $die_y1 - $keepout_size / 2}]
set keepout [list [to_dbu $keepout_x] [to_dbu $keepout_y] \
  [to_dbu [expr {$keepout_x + $keepout_size}]] [to_dbu [expr {$keepout_y + $keepout_size}]]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}
puts [format "Keep-out: %.3f %.3f to %.3f %.3f" $keepout_x $keepout_y \
  [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]

# The tap inserter cuts rows at macros but not at blockages, so the rows
# through the keep-out are split here and end on either side of it
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1 ||
      [$box xMax] <= $keepout_x0 || [$box xMin] >= $keepout_x1} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set pitch [$row getSpacing]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_bottom [$box yMin]
  odb::dbRow_destroy $row

  set west_sites [expr {($keepout_x0 - $row_x0) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $row_x0 $row_bottom $orient HORIZONTAL $west_sites $pitch
  }
  set east_x [expr {$row_x0 + (($keepout_x1 - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {($row_x1 - $east_x) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $row_bottom $orient HORIZONTAL $east_sites $pitch
  }
}

# Taps, with rows cut around the macros and the keep-out
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# Synthesis leaves one low and one high tie cell for the whole block, and
# the resizer never buffers a tie net, so each constant pin gets a tie cell of
# its own here, which global placement then puts beside it
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$tie_pin] 0]
}

# The new ties are set down beside their loads, which are not placed yet, so
# they are left unplaced for global placement like every other cell
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# Pins
#
# West: command stream and tokens, then the pixel backend, from the top down.
# East: tile load, then tile store. North: scan inputs, clock in the middle,
# then scan outputs. West and east pins use M6 where a macro column covers the
# edge, since the macros block M1 to M4, and M4 elsewhere.
proc bus_pins {names} {
  set pins {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list 0 $port]
      } elseif {[regexp {^(\w+)\[(\d+)\]$} $port -> base index] && $base eq $name} {
        lappend bits [list $index $port]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 8 "No port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }
  return $pins
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Spreads pins evenly from start to end along one edge, in the given order
proc place_edge {edge pins start end covered} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  set step [expr {($end - $start) / max(1, $count - 1)}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $step}]
    incr index
    if {$edge eq "north"} {
      set x [on_track $along 0.012 0.048]
      place_pin -pin_name $pin -layer M5 -location [list $x [expr {[$die yMax] / double($dbu)}]] \
        -pin_size {0.024 0.384} -force_to_die_boundary
      continue
    }
    set layer M4
    foreach span $covered {
      if {$along >= [lindex $span 0] && $along <= [lindex $span 1]} {
        set layer M6
      }
    }
    if {$layer eq "M6"} {
      set y [on_track $along 0.016 0.064]
      set size {0.384 0.032}
    } else {
      set y [on_track $along 0.012 0.048]
      set size {0.384 0.024}
    }
    set x [expr {$edge eq "west" ? 0 : [$die xMax] / double($dbu)}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  }
}

set covered {}
foreach y $row_y {
  lappend covered [list [expr {$y - $halo}] [expr {$y + $sram_height + $halo}]]
}

set west [bus_pins {cmd_valid cmd_ready cmd_data cmd_last cpl_valid cpl_ready cpl_token
  pb_valid pb_ready pb_addr pb_data}]
set east [bus_pins {ld_req_valid ld_req_ready ld_req_tile ld_req_rows ld_req_words ld_req_tag
  ld_valid ld_ready ld_data ld_tag ld_last st_valid st_ready st_data st_first st_last st_tile}]
set north [bus_pins {scan_in scan_en clk rst_n scan_out}]

place_edge west [lreverse $west] [expr {$core_y0 + 2}] [expr {$core_y1 - 2}] $covered
place_edge east [lreverse $east] [expr {$core_y0 + 2}] [expr {$core_y1 - 2}] $covered
place_edge north $north [expr {$core_x0 + 0.1 * $width}] [expr {$core_x0 + 0.9 * $width}] {}

set placed [llength [concat $west $east $north]]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 9 "Placed $placed of [llength [$block getBTerms]] ports"
}

write_db $build_dir/2_1_floorplan.odb
