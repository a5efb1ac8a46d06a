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
# size, is 1.2:1.
#
# The outline was fixed at the RTL freeze and is a fixed figure here: release
# 1.1's die of 221.616 x 184.680 um and core of 217.296 x 178.200 um (82
# periods of 2.16 um and a half). It was chosen as the height whose core came
# nearest 46% utilization of the frozen netlist. Recomputing it on every build
# would move the die, the keep-out and every pin when synthesis at a shorter
# period adds 3% of area, and the 1.25 GHz grade must be a drop-in for the
# 1.125 GHz one. The stage fails if the cells and banks no longer fit at a
# utilization of 55% or less.
set aspect 1.2
set row_height 0.27
set site_width 0.054
set track_period 2.16
set margin_x $track_period
set margin_y [expr {$track_period * 1.5}]
set width 217.296
set height 178.200
set used_area [expr {$cell_area + $macro_area}]
set utilization [expr {$used_area / ($width * $height)}]
if {$utilization > 0.55} {
  utl::error FLW 10 [format "Cells and banks take %.1f%% of the fixed core" [expr {100 * $utilization}]]
}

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
# then scan outputs. West and east pins are on M6 where a bank column covers
# the edge, since the banks block M1 to M4, and on M4 elsewhere. Every pin box
# is release 1.1's (run r16), read from its table, because the GPU core's
# floorplan takes either speed grade in the same place. Placing them again
# by place_pin moved five pins by a track.
set stream [open flow/release_1_1_pins.tsv]
set pin_lines [split [read $stream] \n]
close $stream
set placed 0
foreach line $pin_lines {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "die" || [lindex $fields 0] eq "core"} {
    set box [expr {[lindex $fields 0] eq "die" ? [$block getDieArea] : [$block getCoreArea]}]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [lrange $fields 1 end]} {
      utl::error FLW 11 "The [lindex $fields 0] differs from release 1.1's"
    }
  }
  if {[lindex $fields 0] ne "pin"} {
    continue
  }
  lassign [lrange $fields 1 end] name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 8 "No port $name"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus PLACED
  incr placed
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  utl::error FLW 9 "Placed $placed of $ports ports"
}

write_db $build_dir/2_1_floorplan.odb
