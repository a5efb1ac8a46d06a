# Output ports of blt that are not driven straight by a flop
source flow/config.tcl

# A synthesized netlist by default, or a database given as CHECK_DB. Scan
# outputs are tied off until the chains are stitched after placement, so they
# are judged on a database only.
if {[info exists ::env(CHECK_DB)]} {
  set source_file $::env(CHECK_DB)
} else {
  set source_file [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build_dir/synth.v"}]
}
if {![file exists $source_file]} {
  puts "FAIL output_drivers: $source_file is missing"
  exit 1
}

if {[info exists ::env(CHECK_DB)]} {
  read_db $source_file
  foreach file [concat [cell_libraries SS $vt_flavours] [list $sram_lib]] {
    read_liberty $file
  }
  set skipped_ports {}
} else {
  read_views
  read_verilog $source_file
  link_design $design
  set skipped_ports {scan_out*}
}

set block [ord::get_db_block]

# The interface ties these two token bits low
set tied_ports {cpl_token[2] cpl_token[3]}

# Edge-triggered flops, by instance name
array set is_flop {}
foreach cell [all_registers -edge_triggered -cells] {
  set is_flop([[sta::sta_to_db_inst $cell] getName]) 1
}
if {[array size is_flop] == 0} {
  puts "FAIL output_drivers: no flops in $source_file"
  exit 1
}

proc output_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {master} {
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# Walk back from each output through buffers and inverters to its driver
set checked 0
set offending {}
set repeated 0
set tied 0
array set repeater_count {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend ports [$bterm getName]
  }
}
foreach port [lsort -dictionary $ports] {
  set bterm [$block findBTerm $port]
  set skip 0
  foreach pattern $skipped_ports {
    if {[string match $pattern $port]} {
      set skip 1
    }
  }
  if {$skip} continue
  incr checked

  set net [$bterm getNet]
  set path {}
  set verdict ""
  while {$verdict eq ""} {
    if {$net eq "NULL" || $net eq ""} {
      set verdict "has no driver"
      break
    }
    set driver [output_pin $net]
    if {$driver eq ""} {
      set verdict "has no driver on net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[info exists is_flop([$inst getName])]} {
      set verdict flop
    } elseif {[regexp {^TIE(HI|LO)} [$master getName]] && $port in $tied_ports} {
      set verdict tied
    } elseif {[is_repeater $master]} {
      lappend path [$master getName]
      set net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      set verdict "driven by [$master getName] [$inst getName]"
    }
  }

  if {$verdict eq "flop"} {
    if {[llength $path] > 0} {
      incr repeated
    }
    foreach cell $path {
      incr repeater_count($cell)
    }
  } elseif {$verdict eq "tied"} {
    incr tied
  } else {
    lappend offending $port
    if {[llength $path] > 0} {
      set verdict "$verdict through [join [lreverse $path] {, }]"
    }
    puts "FAIL output_drivers: $port $verdict"
  }
}

if {[llength $skipped_ports] > 0} {
  puts "note: not checked on a netlist before scan stitching: $skipped_ports"
}
foreach cell [lsort [array names repeater_count]] {
  puts "output_drivers: $repeater_count($cell) $cell between a flop and a port"
}
set count [llength $offending]
puts "output_drivers: $checked outputs of $source_file, [expr {$checked - $count - $tied}] driven by a flop ($repeated through buffers or inverters only), $tied tied as the interface allows, $count by other logic"
if {$checked == 0} {
  puts "FAIL output_drivers: no outputs checked"
  exit 1
}
if {$count > 0} {
  exit 1
}
