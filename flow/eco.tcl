source flow/config.tcl
set_thread_count $route_threads

suppress_message STA 1212
read_corner_views
read_db $build_dir/5_2_route.odb
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics of the routed wires, extracted in a session of their own
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set reports $build_dir/reports
file mkdir $reports
report_to $reports/eco_before.rpt {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}

# Cells, pins and wires before the change
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
set_dont_use $repair_dont_use_cells
set_max_fanout $max_fanout [current_design]

# Synthesis leaves one low tie cell for every constant-zero pin, 25 register
# inputs across 100 um, and the resizer does not buffer a tie cell's net, so
# its slew broke the 320 ps limit at every load. Each load gets its own tie.
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$tie_pin] 0]
}

# Register clock pins on an upper tree net, one that branches to two or more
# tree buffers or clock gates as in the tree stage, or farther than
# clock_pin_distance from their driver. In run r10 the farthest register pins
# that met the clock slew limit lay 42 um from their drivers, and the one that
# failed lay 91 um away.
set clock_pin_distance 50.0
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict set sinks $iterm $pin
  }
}
set far_sinks {}
dict for {iterm pin} $sinks {
  set net [$iterm getNet]
  set driver ""
  set tree_cells 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } elseif {[regexp {^(BUF|INV|ICG)} [[[$other getInst] getMaster] getName]]} {
      incr tree_cells
    }
  }
  set upper [expr {$tree_cells >= 2}]
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found x y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
  if {$upper || $distance > $clock_pin_distance} {
    lappend far_sinks [list $pin [$net getName] $distance $x $y]
  }
}
set index 0
foreach sink $far_sinks {
  lassign $sink pin net_name distance x y
  puts "ECO: clock buffer for [get_full_name $pin] on $net_name, [format %.1f $distance] um from its driver"
  set microns [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [list $pin] \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
    -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
  incr index
}

hold_clock_cells
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
release_clock_cells

# Cells that repair does not touch are locked while the legalizer runs, so
# that only new and resized cells move
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, resized or moved, or whose pins changed, lose
# their wires, and the incremental global route gives them new guides
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set changed [expr {![dict exists $pins_before [$net getName]]
                     || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} {
      break
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    lappend changed_nets [$net getName]
  }
}
set start [clock seconds]
global_route -end_incremental
puts "ECO: incremental global route [expr {[clock seconds] - $start}] s"
set new_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] > 0
      && [lsearch -exact $changed_nets [$net getName]] < 0} {
    incr new_nets
  }
}
puts "ECO: [llength $changed_nets] nets lose their wires, $new_nets new nets"

# Access points for every pin, new cells included, for the route session.
# pin_access must come after the incremental global route: run inside it, it
# left every net of the block without its wire.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set start [clock seconds]
pin_access
puts "ECO: pin access [expr {[clock seconds] - $start}] s"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed -1
  }
}
if {$routed != 0} {
  utl::error FLW 76 "pin_access changed the number of routed nets by [expr {-$routed}]"
}

write_db $build_dir/5_3_1_eco_repair.odb
