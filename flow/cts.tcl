source flow/config.tcl
set_thread_count $backend_threads

suppress_message STA 1212
read_corner_views
read_db $build_dir/3_place.odb
read_constraints
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm clk] getNet]

# Banks off the clock net while the register tree is built. The tree builder
# would otherwise give them a macro tree of their own, clocked well apart from
# the registers.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $root_net} {
      utl::error FLW 20 "[$inst getName]/clk is not on the clock net"
    }
    $pin disconnect
    lappend banks $inst
  }
}

# Register tree, clock gates included
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bank clock branches
#
# Each bank is clocked through a buffer beside a net of the ungated tree (the
# clock port's net included), so that the tree sees one small load, then
# repeaters, then a buffer beside the bank's clock pin. The tap is chosen by
# trial, keeping the one whose measured arrival is closest to
# sram_clock_target ps ahead of the register mean at FF.
proc ungated_tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found $output
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Rising arrival at a pin in ps, or empty. An incremental update of the
# arrivals is enough, while a slack query would also redo the required times
# and take several times as long for each trial.
proc clock_arrival {pin_name corner} {
  sta::find_timing_cmd 0
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk $corner]} {
    return {}
  }
  return [expr {1e12 * [dict get $times clk $corner]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}]
}

# Branch delay at FF in ps over the given length in um: two buffers, and a
# repeater every sram_branch_spacing um
proc branch_estimate {length} {
  set stages [expr {int($length / $::sram_branch_spacing) + 1}]
  set span [expr {$length / $stages}]
  return [expr {10.0 + $stages * (10.0 + 0.0016 * $span * $span)}]
}

# The nearest point outside every bank, its halo and the keep-out, so that
# legalization moves the branch cells no further than a few sites
proc clear_of_obstacles {x y} {
  set block [ord::get_db_block]
  set margin [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $margin))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $margin))}]
  return [list $x $y]
}

# Repeaters between the tap buffer and the pin buffer, evenly spaced on the
# straight line between them
proc build_repeaters {name master from to} {
  set block [ord::get_db_block]
  set length [distance $from $to]
  set count [expr {int($length / $::sram_branch_spacing)}]
  set branch [$block findNet ${name}_branch]
  set repeaters {}
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
    set y [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
    set repeater [odb::dbInst_create $block $master ${name}_repeater$index]
    $repeater setLocation {*}[clear_of_obstacles $x $y]
    $repeater setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_branch$index]
    $net setSigType CLOCK
    foreach iterm [$branch getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$repeater findITerm A] connect $branch
    [$repeater findITerm Y] connect $net
    est::estimate_parasitic_net [sta::find_net [$branch getName]]
    set branch $net
    lappend repeaters $repeater
  }
  est::estimate_parasitic_net [sta::find_net [$branch getName]]
  return $repeaters
}

proc remove_repeaters {name repeaters} {
  set block [ord::get_db_block]
  set branch [$block findNet ${name}_branch]
  set last [[[lindex $repeaters end] findITerm Y] getNet]
  foreach iterm [$last getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  foreach repeater $repeaters {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  est::estimate_parasitic_net [sta::find_net [$branch getName]]
}

set taps {}
set root_location [iterm_center [lindex [$root_net getITerms] 0]]
foreach bterm [$root_net getBTerms] {
  set box [$bterm getBBox]
  set root_location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict set taps $root_net [list 0.0 $root_location]
foreach output [ungated_tree_nets $root_net] {
  set arrival [clock_arrival [pin_name $output] fast]
  if {$arrival ne ""} {
    dict set taps [$output getNet] [list $arrival [iterm_center $output]]
  }
}
if {![dict size $taps]} {
  utl::error FLW 21 "No timed net in the ungated clock tree"
}

set pin_master [[ord::get_db] findMaster $sram_branch_buffer]
set tap_master [[ord::get_db] findMaster $clock_root_buffer]
set away [expr {round(3.0 * $dbu)}]
set trials 12
set branch_buffers {}
set goal [expr {[mean_clock_arrival clk fast] - $sram_clock_target}]
puts [format "Bank branches: %d ungated tree nets, arrival goal %.1f ps at FF" [dict size $taps] $goal]
foreach bank $banks {
  set pin [$bank findITerm clk]
  lassign [iterm_center $pin] x y
  set box [$bank getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $away - [$pin_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $away}]
  }

  set name "[string map {. _ \\ {} \[ {} \] {}} [$bank getName]]_clock"
  set pin_buffer [odb::dbInst_create $block $pin_master ${name}_buffer]
  $pin_buffer setLocation $x [expr {$y - [$pin_master getHeight] / 2}]
  $pin_buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block $name]
  $pin_net setSigType CLOCK
  [$pin_buffer findITerm Y] connect $pin_net
  $pin connect $pin_net
  est::estimate_parasitic_net [sta::find_net $name]

  set tap_buffer [odb::dbInst_create $block $tap_master ${name}_tap]
  $tap_buffer setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block ${name}_branch]
  $branch_net setSigType CLOCK
  [$tap_buffer findITerm Y] connect $branch_net
  [$pin_buffer findITerm A] connect $branch_net
  set input [$tap_buffer findITerm A]
  set location [iterm_center [$pin_buffer findITerm A]]

  # Each trial corrects the estimate by its own miss, and the next trial
  # takes the untried tap that the corrected estimate puts closest
  set correction 0.0
  set tried {}
  set best ""
  for {set trial 0} {$trial < $trials} {incr trial} {
    set choice ""
    dict for {tap entry} $taps {
      if {$tap in $tried} {
        continue
      }
      lassign $entry tap_fast tap_location
      set predicted [expr {$tap_fast + [branch_estimate [distance $tap_location $location]] + $correction}]
      set miss [expr {abs($predicted - $goal)}]
      if {$choice eq "" || $miss < [lindex $choice 0]} {
        set choice [list $miss $tap $predicted $tap_location]
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice - tap predicted tap_location
    lappend tried $tap

    $tap_buffer setLocation {*}[clear_of_obstacles {*}$tap_location]
    $input connect $tap
    est::estimate_parasitic_net [sta::find_net [$tap getName]]
    set repeaters [build_repeaters $name $tap_master $tap_location $location]
    set measured [clock_arrival [pin_name $pin] fast]
    if {[llength $repeaters]} {
      remove_repeaters $name $repeaters
    }
    $input disconnect
    est::estimate_parasitic_net [sta::find_net [$tap getName]]
    if {$measured eq ""} {
      continue
    }
    puts [format "  %s from %s: %.1f ps at FF, estimate %.1f" [$bank getName] [$tap getName] $measured $predicted]
    set correction [expr {$correction + $measured - $predicted}]
    set miss [expr {abs($measured - $goal)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $tap $tap_location]
    }
    if {$miss < 3.0} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 22 "No clock arrival at [$bank getName]/clk from any tap"
  }
  lassign $best - tap tap_location
  $tap_buffer setLocation {*}[clear_of_obstacles {*}$tap_location]
  $input connect $tap
  est::estimate_parasitic_net [sta::find_net [$tap getName]]
  build_repeaters $name $tap_master $tap_location $location
  dict set branch_buffers $bank $tap_buffer
}

# Legal placement with the tree and branch buffers
detailed_placement
check_placement -verbose

# Branches as built
estimate_parasitics -placement
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
puts [format "Register mean arrival: %.1f ps at SS, %.1f ps at FF" $mean_slow $mean_fast]
dict for {bank buffer} $branch_buffers {
  set pin [pin_name [$bank findITerm clk]]
  set tap [[$buffer findITerm A] getNet]
  puts [format "%s: tap %s, %.1f ps early at SS, %.1f ps early at FF" [$bank getName] [$tap getName] \
    [expr {$mean_slow - [clock_arrival $pin slow]}] [expr {$mean_fast - [clock_arrival $pin fast]}]]
}

write_db $build_dir/4_1_cts.odb
