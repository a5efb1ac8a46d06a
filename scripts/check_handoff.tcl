# Reads the hand-off views back and holds them to the RTL ports and the final layout
source flow/config.tcl
source scripts/layout_shapes.tcl

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set layout_file $build_dir/6_final.odb
set lef_file $handoff_dir/blt.lef
set libraries {blt_ss blt_ff}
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

# Compares the port bits and directions of a view with a reference
proc compare_ports {name kind reference_ports view_ports reference_name} {
  array set reference $reference_ports
  array set view $view_ports
  set wrong {}
  foreach port [lsort [array names reference]] {
    if {![info exists view($port)] || $view($port) ne $reference($port)} {
      lappend wrong $port
    }
  }
  set extra {}
  foreach port [lsort [array names view]] {
    if {![info exists reference($port)]} {
      lappend extra $port
    }
  }
  set detail "[array size view] $kind, missing or wrong:"
  append detail [expr {[llength $wrong] ? " [llength $wrong] ([lrange $wrong 0 9])" : " none"}]
  append detail ", not in $reference_name:"
  append detail [expr {[llength $extra] ? " [llength $extra] ([lrange $extra 0 9])" : " none"}]
  result $name [expr {![llength $wrong] && ![llength $extra]}] $detail
}

proc microns {value dbu} {
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc rect_text {rect dbu} {
  return "[microns [$rect xMin] $dbu] [microns [$rect yMin] $dbu] to [microns [$rect xMax] $dbu] [microns [$rect yMax] $dbu]"
}

# Views and inputs
set views {blt.gds blt.lef blt_ss.lib blt_ff.lib blt.v blt_physical.v blt_ss.spef blt_ff.spef blt.sdc}
set inputs [list rtl/blt.sv $layout_file]
foreach view $views {
  lappend inputs $handoff_dir/$view
}
set missing 0
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    puts "FAIL input: $file is missing or empty"
    incr missing
  }
}
if {$missing} {
  puts "check_handoff: $missing inputs missing or empty"
  exit 1
}

# RTL ports, one bit each. Every line of the port list must be a port, a
# comment or blank, so that a port written in another form is not missed.
set stream [open rtl/blt.sv]
set source [read $stream]
close $stream
if {![regexp {module blt\s*#\(.*?\)\s*\((.*?)\n\);} $source -> port_list]} {
  puts "FAIL rtl: no port list of module blt in rtl/blt.sv"
  exit 1
}
array set rtl_direction {}
set unparsed {}
foreach line [split $port_list \n] {
  regsub {//.*} $line {} line
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+),?\s*$} $line -> direction msb lsb name]} {
    lappend unparsed [string trim $line]
    continue
  }
  if {$msb eq ""} {
    set rtl_direction($name) $direction
    continue
  }
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    set rtl_direction($name\[$bit\]) $direction
  }
}
result rtl_ports [expr {![llength $unparsed] && [array size rtl_direction] > 0}] \
  "[array size rtl_direction] port bits, [llength $unparsed] unparsed lines [lrange $unparsed 0 2]"

# LEF and Liberty, read with any warning counted as a fault
read_lef $tech_lef
utl::teeStringBegin
read_lef $lef_file
foreach library $libraries {
  read_liberty $handoff_dir/$library.lib
}
set log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $log]
result read_views [expr {$warnings == 0}] "$warnings warnings or errors while reading the LEF and both Liberty files"

set master [[ord::get_db] findMaster blt]
if {$master eq "NULL"} {
  puts "FAIL lef: no macro blt in $lef_file"
  exit 1
}
set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Pins and directions. write_timing_model lists the supply pins as plain
# inputs without arcs, so they are left out of the Liberty comparison.
set lef_ports {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  lappend lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
}
compare_ports lef_ports "signal pins" [array get rtl_direction] $lef_ports "the RTL"

foreach library $libraries {
  set cell [[sta::find_liberty $library] find_liberty_cell blt]
  if {$cell eq "NULL"} {
    result ${library}_ports 0 "no cell blt"
    continue
  }
  set lib_ports {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      if {[$bit name] ni $supplies} {
        lappend lib_ports [$bit name] [sta::liberty_port_direction $bit]
      }
    }
  }
  $ports finish
  compare_ports ${library}_ports pins [array get rtl_direction] $lib_ports "the RTL"
  compare_ports ${library}_lef pins $lef_ports $lib_ports "the LEF"
}

# Final layout
set layout [odb::dbDatabase_create]
odb::read_db $layout $layout_file
set block [[$layout getChip] getBlock]
set tech [$layout getTech]
set die [$block getDieArea]
set layout_dbu [$block getDbUnitsPerMicron]
if {$layout_dbu != $lef_dbu} {
  puts "FAIL units: layout $layout_dbu and LEF $lef_dbu database units a micron"
  exit 1
}
set dbu $layout_dbu

# Outline
set die_size "[microns [$die dx] $dbu] x [microns [$die dy] $dbu]"
set lef_size "[microns [$master getWidth] $dbu] x [microns [$master getHeight] $dbu]"
result lef_size [expr {$die_size eq $lef_size && [$die xMin] == 0 && [$die yMin] == 0}] \
  "SIZE $lef_size um, die $die_size um from [microns [$die xMin] $dbu] [microns [$die yMin] $dbu]"

# LEF obstructions as one area a layer
set lef_area {}
foreach shape [$master getObstructions] {
  set layer [$shape getTechLayer]
  if {$layer eq "NULL"} continue
  dict lappend lef_area [$layer getName] [odb::newSetFromRect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}
set lef_pin_area {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      dict lappend lef_pin_area [[$shape getTechLayer] getName] \
        [odb::newSetFromRect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

# Monitor keep-out. Each routing obstruction of the layout must be open in
# the LEF on its layer, and the rest of the die obstructed, and no cell may
# lie inside a placement blockage.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend keepout [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![dict size $keepout]} {
  puts "FAIL keepout: no routing obstruction in $layout_file"
  exit 1
}
set die_area [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
dict for {layer boxes} $keepout {
  set open_area [odb::orSets [lmap box $boxes {odb::newSetFromRect {*}$box}]]
  if {[dict exists $lef_area $layer]} {
    set obstructed [odb::orSets [dict get $lef_area $layer]]
  } else {
    set obstructed [odb::newSetFromRect 0 0 0 0]
  }
  set inside [odb::getRectangles [odb::andSet $obstructed $open_area]]
  set detail [join [lmap box $boxes {join [lmap value $box {microns $value $dbu}]}] ", "]
  if {[llength $inside]} {
    append detail ", obstructed in [llength $inside] rectangles, such as [rect_text [lindex $inside 0] $dbu]"
  }
  result keepout_open_$layer [expr {![llength $inside]}] "LEF open over $detail"

  set uncovered [odb::getRectangles [odb::subtractSet [odb::subtractSet $die_area $open_area] $obstructed]]
  set detail "LEF obstructs the die outside the keep-out"
  if {[llength $uncovered]} {
    append detail ", open in [llength $uncovered] rectangles, such as [rect_text [lindex $uncovered 0] $dbu]"
  }
  result obstructed_$layer [expr {![llength $uncovered]}] $detail
}

set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
if {![llength $blockages]} {
  puts "FAIL keepout: no placement blockage in $layout_file"
  exit 1
}
foreach box $blockages {
  set inside {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend inside [$inst getName]
    }
  }
  set area "[microns [$box xMin] $dbu] [microns [$box yMin] $dbu] [microns [$box xMax] $dbu] [microns [$box yMax] $dbu]"
  result keepout_cells [expr {![llength $inside]}] "[llength $inside] cells inside $area [lrange $inside 0 4]"
}

# Layers that the keep-out leaves open: every wire, via and pin of the layout must lie
# under the LEF's obstructions or pins on its layer
set upper_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && ![dict exists $keepout [$layer getName]]} {
    lappend upper_layers [$layer getName]
  }
}
set shapes [layout_shapes $block $upper_layers]
foreach layer $upper_layers {
  set layout_area [odb::orSets [lmap shape [dict get $shapes $layer] {odb::newSetFromRect {*}[lrange $shape 2 end]}]]
  set abstract_area {}
  if {[dict exists $lef_area $layer]} {
    lappend abstract_area {*}[dict get $lef_area $layer]
  }
  if {[dict exists $lef_pin_area $layer]} {
    lappend abstract_area {*}[dict get $lef_pin_area $layer]
  }
  set uncovered [odb::getRectangles [odb::subtractSet $layout_area [odb::orSets $abstract_area]]]
  set detail "[llength [dict get $shapes $layer]] layout shapes, [llength $uncovered] areas outside the LEF's shapes"
  if {[llength $uncovered]} {
    append detail ", such as [rect_text [lindex $uncovered 0] $dbu]"
  }
  result covered_$layer [expr {![llength $uncovered]}] $detail
}

# Supply pins
set supply_count 0
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} continue
  incr supply_count
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  set mterm [$master findMTerm [$bterm getName]]
  set lef_layers {}
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend lef_layers [[$box getTechLayer] getName]
      }
    }
    set lef_use [$mterm getSigType]
  } else {
    set lef_use none
  }
  result supply_[$bterm getName] [expr {$lef_use eq $use && [lsort -unique $lef_layers] eq $layers}] \
    "$lef_use pin on [lsort -unique $lef_layers], layout $use on $layers"
}
if {$supply_count == 0} {
  result supply 0 "no supply pin in $layout_file"
}

# GDS outline and keep-out, read by KLayout
result blockages [expr {[llength $blockages] == 1}] "[llength $blockages] placement blockages, the monitor keep-out alone expected"
set keepout_box [lindex $blockages 0]
set keepout_microns [lmap value [list [$keepout_box xMin] [$keepout_box yMin] [$keepout_box xMax] [$keepout_box yMax]] {microns $value $dbu}]
set failed [catch {
  exec timeout 10m klayout -zz -r scripts/check_gds.py -rd gds=$handoff_dir/blt.gds -rd tech=$klayout_tech \
    -rd keepout=$keepout_microns -rd layers=[dict keys $keepout] 2>@1
} gds_log]
if {$failed} {
  result gds 0 "KLayout failed: [lrange [split $gds_log \n] end-4 end]"
} else {
  set lef_outline "0.000 0.000 [microns [$master getWidth] $dbu] [microns [$master getHeight] $dbu]"
  set found [regexp -line {^outline (.*)$} $gds_log -> gds_outline]
  result gds_outline [expr {$found && $gds_outline eq $lef_outline}] \
    "GDS outline [expr {$found ? $gds_outline : "not reported"}], LEF $lef_outline"
  set found [regexp -line {^top (.*)$} $gds_log -> top]
  result gds_top [expr {$found && $top eq "blt"}] "top cell [expr {$found ? $top : "not reported"}]"
  set found [regexp -line {^cells (\d+)(.*)$} $gds_log -> count names]
  result gds_keepout_cells [expr {$found && $count == 0}] \
    "[expr {$found ? $count : "no count of"}] cells inside $keepout_microns$names"
  foreach layer [dict keys $keepout] {
    set found [regexp -line "^shapes $layer (\\d+)$" $gds_log -> count]
    result gds_keepout_$layer [expr {$found && $count == 0}] \
      "[expr {$found ? $count : "no count of"}] GDS shapes inside $keepout_microns"
  }
}

# Netlists. The logical netlist holds every cell of the layout except the
# physical-only ones (no signal pin, such as fill and taps); tie cells are
# logic. The physical netlist holds every cell.
set layout_cells {}
foreach inst [$block getInsts] {
  dict incr layout_cells [[$inst getMaster] getName]
}
set physical_only {}
foreach name [dict keys $layout_cells] {
  set signal_pins 0
  foreach mterm [[$layout findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    dict set physical_only $name 1
  }
}
foreach netlist {blt.v blt_physical.v} {
  set stream [open $handoff_dir/$netlist]
  set counts {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\S+\s*\(} $line -> cell] && [dict exists $layout_cells $cell]} {
      dict incr counts $cell
    }
  }
  close $stream
  set wrong {}
  dict for {cell count} $layout_cells {
    set expected [expr {$netlist eq "blt.v" && [dict exists $physical_only $cell] ? 0 : $count}]
    set found [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
    if {$found != $expected} {
      lappend wrong "$cell $found of $expected"
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  result netlist_$netlist [expr {![llength $wrong]}] \
    "$total cells, [llength $wrong] cell types off [lrange $wrong 0 4]; physical-only: [dict keys $physical_only]"
}

# The SDC must stand alone: SDC commands only, no file, path or variable
set sdc_commands {create_clock create_generated_clock current_design set_case_analysis set_clock_groups
  set_clock_latency set_clock_transition set_clock_uncertainty set_disable_timing set_driving_cell
  set_false_path set_input_delay set_input_transition set_load set_max_delay set_max_fanout
  set_max_transition set_min_delay set_multicycle_path set_output_delay set_propagated_clock
  set_timing_derate set_units}
set object_commands {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks}
set stream [open $handoff_dir/blt.sdc]
set line_number 0
set bad {}
while {[gets $stream line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#.*)?$} $line]} continue
  set bare [regsub -all {\{[^\{\}]*\}} $line {}]
  set command ""
  regexp {^(\w+)} $line -> command
  set plain [expr {$command in $sdc_commands && ![regexp {[$/]} $bare]}]
  foreach {match nested} [regexp -all -inline {\[(\w+)} $bare] {
    if {$nested ni $object_commands} {
      set plain 0
    }
  }
  if {!$plain} {
    lappend bad "$line_number: [string range $line 0 80]"
  }
}
close $stream
result sdc_alone [expr {![llength $bad]}] "$line_number lines, [llength $bad] not plain SDC [lrange $bad 0 2]"

# Timing in OpenSTA at each corner. Slack is reported, not judged: the
# sign-off command judges timing, so this only fails when the views can't
# be read or timed as they are.
foreach corner $corners suffix {ss ff} {
  set failed [catch {
    exec env HANDOFF_DIR=$handoff_dir CORNER=$corner timeout 20m sta -no_init -no_splash -exit scripts/handoff_timing.tcl 2>@1
  } timing_log]
  set figures {}
  foreach key {warnings unannotated setup_problems setup hold} {
    if {[regexp -line "^$key (\\S+)(.*)$" $timing_log -> value rest]} {
      dict set figures $key [list $value {*}$rest]
    }
  }
  if {$failed || [dict size $figures] != 5} {
    result timed_$suffix 0 "OpenSTA failed or left figures out: [lrange [split $timing_log \n] end-4 end]"
    continue
  }
  set readable [expr {[lindex [dict get $figures warnings] 0] == 0 && [lindex [dict get $figures unannotated] 0] == 0 &&
    [lindex [dict get $figures setup_problems] 0] == 0}]
  lassign [dict get $figures setup] setup setup_tns
  lassign [dict get $figures hold] hold hold_tns
  result timed_$suffix $readable [format "%s warnings, %s unannotated loaded nets, %s constraint problems; worst setup %s ps (TNS %s), worst hold %s ps (TNS %s)" \
    [lindex [dict get $figures warnings] 0] [lindex [dict get $figures unannotated] 0] \
    [lindex [dict get $figures setup_problems] 0] $setup $setup_tns $hold $hold_tns]
}

if {$failures > 0} {
  puts "check_handoff: $failures failed"
  exit 1
}
puts "check_handoff: all passed"
