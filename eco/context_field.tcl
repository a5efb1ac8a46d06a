# Release 1.3 ECO on release 1.2's final database: header bits [43:40] leave
# the decoder's reserved-zero test. Each input pin of the test's gates that a
# net of those bits drives is moved to a net of a reserved bit [39:16] that
# already feeds the test, so the gate computes what remains of the test. No
# cell is added, moved, resized or removed, and no tie is used. The touched
# nets lose their wires and get new guides here; the route passes of the flow
# (flow/eco_route.tcl, flow/eco_check.tcl) then route them alone.
source flow/config.tcl
set_thread_count $route_threads

# Liberty gives each gate's function
suppress_message STA 1212
read_single_corner_views slow
read_db $::env(ECO_BASE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Cells before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  return [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

proc function_of {inst} {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set port [lindex [get_lib_pins */$master/[[$iterm getMTerm] getName]] 0]
      return [$port function]
    }
  }
  utl::error FLW 90 "ECO: no output of $master in Liberty"
}

# Header nets: the command beat FIFO's head mux, one net a bit. The FIFO has
# two entries of 65 bits, entry[b] and entry[65 + b]. The mux's last gate
# reads the second entry's QN, and the first entry's QN one gate back. The
# same QN also feeds the next scan flop's SI, through a hold buffer on some.
set beat_width 65
proc entry_flop {index} {
  global block
  set name "u_control.u_decoder.u_beats.entry\\\[$index\\\]\$_DFF_P_"
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    utl::error FLW 91 "ECO: no beat FIFO register $name"
  }
  return $flop
}

proc reads_flop {inst flop depth} {
  foreach input [signal_inputs $inst] {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[$driver getInst] eq $flop} {
      return 1
    }
    if {$depth > 0 && ![[[$driver getInst] getMaster] isSequential]
        && [reads_flop [$driver getInst] $flop [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc header_net {bit} {
  global beat_width
  set second [entry_flop [expr {$beat_width + $bit}]]
  set first [entry_flop $bit]
  set gates {}
  foreach iterm [$second getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![[$inst getMaster] isSequential] && [reads_flop $inst $first 1]} {
        lappend gates $inst
      }
    }
  }
  if {[llength $gates] != 1} {
    utl::error FLW 92 "ECO: header bit $bit: [llength $gates] gates read both beat FIFO entries"
  }
  return [output_net [lindex $gates 0]]
}

set bit_of_net {}
for {set bit 16} {$bit <= 43} {incr bit} {
  dict set bit_of_net [header_net $bit] $bit
}

# A gate of the zero test ANDs or ORs header nets of bits [43:16] and nothing
# else. The check's XORs and the payload capture's inverters read the same
# nets and stay as they are.
proc zero_test_gate {inst} {
  global bit_of_net
  set inputs [signal_inputs $inst]
  if {[llength $inputs] < 2} {
    return 0
  }
  foreach iterm $inputs {
    if {![dict exists $bit_of_net [$iterm getNet]]} {
      return 0
    }
  }
  set function [function_of $inst]
  return [expr {[string first + $function] < 0 || [string first * $function] < 0}]
}

proc capture_or_check {inst} {
  set inputs [signal_inputs $inst]
  set function [function_of $inst]
  if {[llength $inputs] == 1} {
    return 1
  }
  return [expr {[llength $inputs] == 2 && [regexp {^\(A\*!B\)\+\(!A\*B\)$|^\(A\*B\)\+\(!A\*!B\)$} $function]}]
}

# Pins to move, and the nets of the test that stay
set moves {}
set targets {}
dict for {net bit} $bit_of_net {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[zero_test_gate $inst]} {
      if {$bit >= 40} {
        lappend moves $iterm
      } elseif {$net ni $targets} {
        lappend targets $net
      }
    } elseif {$bit >= 40 && ![capture_or_check $inst]} {
      utl::error FLW 94 "ECO: [pin_name $iterm] ([[$inst getMaster] getName], [function_of $inst]) mixes header bit $bit with other logic"
    }
  }
}
if {![llength $moves]} {
  utl::error FLW 95 "ECO: no gate of the zero test reads header bits \[43:40\]"
}
puts "ECO: [llength $moves] pins to move, [llength $targets] nets of bits \[39:16\] in the zero test"

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance from a pin to the nearest pin of a net
proc distance {iterm net} {
  lassign [pin_centre $iterm] x y
  set best ""
  foreach other [$net getITerms] {
    lassign [pin_centre $other] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

# Each pin takes the nearest target not yet on its gate
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set touched {}
set lines {}
foreach iterm $moves {
  set inst [$iterm getInst]
  set on_gate [lmap input [signal_inputs $inst] {$input getNet}]
  set choice ""
  foreach net $targets {
    if {$net in $on_gate} continue
    set d [distance $iterm $net]
    if {$choice eq "" || $d < $best} {
      set choice $net
      set best $d
    }
  }
  if {$choice eq ""} {
    utl::error FLW 96 "ECO: no net of bits \[39:16\] left for [pin_name $iterm]"
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $choice
  lappend lines [format "%-24s %-20s bit %2d %-10s -> bit %2d %-10s %6.2f um" [pin_name $iterm] \
    [[$inst getMaster] getName] [dict get $bit_of_net $old] [$old getName] \
    [dict get $bit_of_net $choice] [$choice getName] [expr {double($best) / $dbu}]]
  foreach net [list $old $choice] {
    if {$net ni $touched} {
      lappend touched $net
    }
  }
}

# Every touched net loses its wire and is routed again whole
foreach net $touched {
  if {[llength [$net getITerms]] < 2} {
    utl::error FLW 97 "ECO: [$net getName] has no load left"
  }
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
foreach net $touched {
  if {![llength [$net getGuides]]} {
    utl::error FLW 98 "ECO: [$net getName] has no guides after the incremental global route"
  }
}

# Nothing placed may differ
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "ECO: cell $name added or changed"
    incr changed
  }
}
if {$changed || [dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 99 "ECO: $changed cells added or changed, [llength [$block getInsts]] cells against [dict size $before]"
}

set stream [open $reports/context_field.rpt w]
puts $stream "Pins moved off header bits \[43:40\] ([llength $moves]), from $::env(ECO_BASE)"
puts $stream [join $lines \n]
puts $stream "Nets without wires, to route: [join [lmap net $touched {$net getName}] {, }]"
puts $stream "Cells: [llength [$block getInsts]], none added, moved, resized or removed"
close $stream
puts [join $lines \n]

write_db $::env(ECO_OUTPUT)
