# Holds the hand-off LEF and Liberty views to the RTL ports and the final layout
source flow/config.tcl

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

# Compares port bits and directions of a view with the RTL's
proc compare_ports {name kind view_ports} {
  global rtl_direction
  array set view_direction $view_ports
  set wrong {}
  foreach port [lsort [array names rtl_direction]] {
    if {![info exists view_direction($port)] || $view_direction($port) ne $rtl_direction($port)} {
      lappend wrong $port
    }
  }
  set extra {}
  foreach port [lsort [array names view_direction]] {
    if {![info exists rtl_direction($port)]} {
      lappend extra $port
    }
  }
  set detail "[array size view_direction] $kind, missing or wrong:"
  append detail [expr {[llength $wrong] ? " [llength $wrong] ([lrange $wrong 0 9])" : " none"}]
  append detail ", not in the RTL:"
  append detail [expr {[llength $extra] ? " [llength $extra] ([lrange $extra 0 9])" : " none"}]
  result $name [expr {![llength $wrong] && ![llength $extra]}] $detail
}

set inputs [list rtl/blt.sv $layout_file $lef_file]
foreach library $libraries {
  lappend inputs $handoff_dir/$library.lib
}
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    puts "FAIL input: $file is missing or empty"
    exit 1
  }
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

# Views, read with any warning counted as a fault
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

# Directions in the LEF
set lef_ports {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  lappend lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
}
compare_ports lef_ports "signal pins" $lef_ports

# Directions in each Liberty model. write_timing_model lists the supply pins
# as plain inputs without arcs, so they are left out here.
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
  compare_ports ${library}_ports pins $lib_ports
}

# Outline, keep-out and supply pins against the final layout. The abstract
# obstructs whole layers, so a single LEF rectangle must cover each of the
# keep-out's routing obstructions.
set layout [odb::dbDatabase_create]
odb::read_db $layout $layout_file
set block [[$layout getChip] getBlock]
set die [$block getDieArea]
set layout_dbu [$block getDbUnitsPerMicron]
set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die_size [format "%.3f x %.3f" [expr {[$die dx] / double($layout_dbu)}] [expr {[$die dy] / double($layout_dbu)}]]
set lef_size [format "%.3f x %.3f" [expr {[$master getWidth] / double($lef_dbu)}] [expr {[$master getHeight] / double($lef_dbu)}]]
result lef_size [expr {$die_size eq $lef_size}] "SIZE $lef_size um, die $die_size um"

proc microns {box dbu} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

if {![llength [$block getObstructions]]} {
  result keepout 0 "no routing obstruction in $layout_file"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  lassign [microns $box $layout_dbu] x0 y0 x1 y1
  set covered 0
  foreach shape [$master getObstructions] {
    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} continue
    lassign [microns $shape $lef_dbu] sx0 sy0 sx1 sy1
    if {$sx0 <= $x0 && $sy0 <= $y0 && $sx1 >= $x1 && $sy1 >= $y1} {
      set covered 1
    }
  }
  result keepout_$layer $covered [format "LEF obstruction over %.3f %.3f to %.3f %.3f" $x0 $y0 $x1 $y1]
}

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

if {$failures > 0} {
  puts "check_handoff: $failures failed"
  exit 1
}
puts "check_handoff: all passed"
