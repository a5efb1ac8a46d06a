source flow/config.tcl
set_thread_count $backend_threads

suppress_message STA 1212
read_corner_views
read_db $build_dir/4_1_tree.odb
read_constraints
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm clk] getNet]

set banks {}
set bank_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set gate ""
  set bank_net [[$inst findITerm clk] getNet]
  if {$bank_net ne "NULL"} {
    foreach iterm [$bank_net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "" || [[$gate findITerm CLK] getNet] ne "NULL"} {
    utl::error FLW 20 "[$inst getName]/clk is not behind a clock gate off the clock tree"
  }
  lappend banks $inst
  dict set bank_gates $inst $gate
}

# Bank clock branches
#
# Each bank is clocked through a tap buffer on a net of the ungated tree (the
# clock port's net included), repeaters, and the bank's clock gate beside its
# clock pin. The tap is chosen in rounds, keeping the one whose measured
# arrival is closest to sram_clock_target ps ahead of the register mean at FF.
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
      if {[string match *_clock_* [$inst getName]]} {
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

# Branch delay at FF in ps over the given length in um, from a tap pin to the
# bank's clock pin: the tap buffer and the bank gate, and 0.5 ps/um of
# repeated M5 wire. Each branch's measured miss corrects it in later rounds.
proc branch_estimate {length} {
  return [expr {$::sram_branch_fixed + 0.5 * $length}]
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

set root_location [iterm_center [lindex [$root_net getITerms] 0]]
foreach bterm [$root_net getBTerms] {
  set box [$bterm getBBox]
  set root_location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set gate_master [[ord::get_db] findMaster $sram_gate_cell]
set tap_master [[ord::get_db] findMaster $clock_root_buffer]
set away [expr {round(3.0 * $dbu)}]

# Fixed parts of each branch: the bank's gate beside its clock pin, sized to
# drive the pin, and a tap buffer whose input moves from tap to tap
set branches {}
foreach bank $banks {
  set pin [$bank findITerm clk]
  lassign [iterm_center $pin] x y
  set box [$bank getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $away - [$gate_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $away}]
  }

  set name "[string map {. _ \\ {} \[ {} \] {}} [$bank getName]]_clock"
  set gate [dict get $bank_gates $bank]
  $gate swapMaster $gate_master
  $gate setLocation $x [expr {$y - [$gate_master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  est::estimate_parasitic_net [sta::find_net [[[$gate findITerm GCLK] getNet] getName]]

  set tap_buffer [odb::dbInst_create $block $tap_master ${name}_tap]
  $tap_buffer setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block ${name}_branch]
  $branch_net setSigType CLOCK
  [$tap_buffer findITerm Y] connect $branch_net
  [$gate findITerm CLK] connect $branch_net
  dict set branches $bank [dict create name $name tap_buffer $tap_buffer \
    location [iterm_center [$gate findITerm CLK]] tap "" repeaters {} \
    tap_name "" tap_place {} estimate 0.0 correction 0.0 settled 0 best ""]
}

proc attach_branch {bank tap tap_location} {
  set branch [dict get $::branches $bank]
  set input [[dict get $branch tap_buffer] findITerm A]
  if {[dict get $branch tap] ne ""} {
    if {[llength [dict get $branch repeaters]]} {
      remove_repeaters [dict get $branch name] [dict get $branch repeaters]
    }
    set old [lindex [dict get $branch tap] 0]
    $input disconnect
    est::estimate_parasitic_net [sta::find_net [$old getName]]
  }
  [dict get $branch tap_buffer] setLocation {*}[clear_of_obstacles {*}$tap_location]
  $input connect $tap
  est::estimate_parasitic_net [sta::find_net [$tap getName]]
  set repeaters [build_repeaters [dict get $branch name] $::tap_master $tap_location [dict get $branch location]]
  dict set ::branches $bank tap [list $tap $tap_location]
  dict set ::branches $bank repeaters $repeaters
}

# Every branch straight from the clock port first. The far banks lie about
# 250 um from the port, and their branches take about as long as the whole
# register tree less the 45 ps that R11 asks for.
set latest 0.0
foreach bank $banks {
  attach_branch $bank $root_net $root_location
}
foreach bank $banks {
  set arrival [clock_arrival [pin_name [$bank findITerm clk]] fast]
  set estimate [branch_estimate [distance $root_location [dict get $branches $bank location]]]
  dict set branches $bank correction [expr {$arrival - $estimate}]
  set latest [expr {max($latest, $arrival)}]
  puts [format "  %s from the clock port: %.1f ps at FF, estimate %.1f" [$bank getName] $arrival $estimate]
}

# Common delay ahead of the register tree, so that the farthest bank, clocked
# straight from the port, still arrives sram_clock_target ps ahead of the
# register mean at FF. The delay is common to every register path and to
# every port budget, so it costs no setup or hold between registers.
set chain_master [[ord::get_db] findMaster $clock_root_buffer]
set needed [expr {$latest + $sram_clock_target - [mean_clock_arrival clk fast]}]
set stages 0
set stage_delay ""
set chain_net $root_net
lassign [clear_of_obstacles {*}$root_location] chain_x chain_y
while {$needed > 0} {
  set before [mean_clock_arrival clk fast]
  set stage [odb::dbInst_create $block $chain_master clock_root_delay$stages]
  $stage setLocation $chain_x $chain_y
  $stage setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_root_delay_net$stages]
  $net setSigType CLOCK
  foreach iterm [$chain_net getITerms] {
    if {[$iterm isInputSignal] && ![string match *_clock_tap [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$stage findITerm A] connect $chain_net
  [$stage findITerm Y] connect $net
  est::estimate_parasitic_net [sta::find_net [$chain_net getName]]
  est::estimate_parasitic_net [sta::find_net [$net getName]]
  set chain_net $net
  incr stages
  set added [expr {[mean_clock_arrival clk fast] - $before}]
  set needed [expr {$needed - $added}]
  puts [format "  delay stage %d ahead of the register tree: %.1f ps at FF" $stages $added]
  if {$stages >= 12} {
    utl::error FLW 24 "Twelve delay stages did not bring the register mean $sram_clock_target ps past the banks"
  }
}

# Tap candidates: every pin of the ungated tree, each with its net, arrival
# and place. A branch that taps a net beside one of its pins adds only a short
# wire to that net, so the pin's own arrival is the branch's starting point.
set taps {}
dict set taps clk [list $root_net 0.0 $root_location]
foreach output [ungated_tree_nets $root_net] {
  set net [$output getNet]
  foreach iterm [concat [list $output] [$net getITerms]] {
    set master [[$iterm getInst] getMaster]
    if {$iterm ne $output && (![$iterm isInputSignal] || ![string match {BUF*} [$master getName]])} {
      continue
    }
    if {[string match *_clock_* [[$iterm getInst] getName]]} {
      continue
    }
    set arrival [clock_arrival [pin_name $iterm] fast]
    if {$arrival ne ""} {
      dict set taps [pin_name $iterm] [list $net $arrival [iterm_center $iterm]]
    }
  }
}

set rounds 8
puts [format "Bank branches: %d tap pins" [dict size $taps]]

# Each round moves every unsettled branch to the tap that its corrected
# estimate puts closest to the goal, then times all eight. The goal follows
# the register mean, which falls by about 10 ps as the branches leave the
# clock port's net for the tree (run r11). A branch's correction is its last
# measured miss against the estimate. A late arrival counts four times as
# much as an early one, because legalization, repair and extraction still
# move the banks' clocks by up to 5 ps (run r10) and only the late side can
# break the 45 ps. A branch settles within 3 ps of the goal, and comes back
# into play when a later round moves it away.
for {set round 1} {$round <= $rounds} {incr round} {
  set goal [expr {[mean_clock_arrival clk fast] - $sram_clock_target}]
  set moved 0
  dict for {bank branch} $branches {
    if {[dict get $branch settled]} {
      continue
    }
    set choice ""
    dict for {tap entry} $taps {
      if {$tap eq [dict get $branch tap_name]} {
        continue
      }
      lassign $entry tap_net tap_fast tap_location
      set estimate [expr {$tap_fast + [branch_estimate [distance $tap_location [dict get $branch location]]]}]
      set miss [expr {abs($estimate + [dict get $branch correction] - $goal)}]
      if {$choice eq "" || $miss < [lindex $choice 0]} {
        set choice [list $miss $tap $estimate $tap_net $tap_location]
      }
    }
    lassign $choice - tap estimate tap_net tap_location
    attach_branch $bank $tap_net $tap_location
    dict set branches $bank tap_name $tap
    dict set branches $bank tap_place [list $tap_net $tap_location]
    dict set branches $bank estimate $estimate
    incr moved
  }
  if {!$moved} {
    break
  }

  set goal [expr {[mean_clock_arrival clk fast] - $sram_clock_target}]
  dict for {bank branch} $branches {
    set measured [clock_arrival [pin_name [$bank findITerm clk]] fast]
    if {$measured eq ""} {
      utl::error FLW 22 "No clock arrival at [$bank getName]/clk from [dict get $branch tap_name]"
    }
    if {![dict get $branch settled]} {
      dict set branches $bank correction [expr {$measured - [dict get $branch estimate]}]
    }
    set miss [expr {$measured > $goal ? 4.0 * ($measured - $goal) : $goal - $measured}]
    dict set branches $bank settled [expr {$miss < 3.0}]
    set best [dict get $branches $bank best]
    if {$best eq "" || $miss < [lindex $best 0]} {
      dict set branches $bank best [list $miss [dict get $branch tap_name] {*}[dict get $branch tap_place]]
    }
    puts [format "  round %d: %s beside %s: %.1f ps at FF against a goal of %.1f" $round [$bank getName] \
      [dict get $branch tap_name] $measured $goal]
  }
}

# A branch that never settled goes back to the tap of its smallest miss
dict for {bank branch} $branches {
  if {![dict get $branch settled]} {
    lassign [dict get $branch best] - tap tap_net tap_location
    attach_branch $bank $tap_net $tap_location
    dict set branches $bank tap_name $tap
  }
}

# Trim by tap buffer strength. A weaker tap buffer delays its branch by a
# few ps, and a late miss counts four times, as in the rounds.
foreach bank $banks {
  set tap_buffer [dict get $branches $bank tap_buffer]
  set pin [pin_name [$bank findITerm clk]]
  set output_net [sta::find_net [[[$tap_buffer findITerm Y] getNet] getName]]
  set input_net [sta::find_net [[[$tap_buffer findITerm A] getNet] getName]]
  set best ""
  foreach master_name $sram_trim_buffers {
    $tap_buffer swapMaster [[ord::get_db] findMaster $master_name]
    est::estimate_parasitic_net $output_net
    est::estimate_parasitic_net $input_net
    set goal [expr {[mean_clock_arrival clk fast] - $sram_trim_target}]
    set measured [clock_arrival $pin fast]
    set miss [expr {$measured > $goal ? 4.0 * ($measured - $goal) : $goal - $measured}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $master_name $measured $goal]
    }
  }
  lassign $best - master_name measured goal
  $tap_buffer swapMaster [[ord::get_db] findMaster $master_name]
  est::estimate_parasitic_net $output_net
  est::estimate_parasitic_net $input_net
  puts [format "  trim: %s with %s: %.1f ps at FF against a goal of %.1f" [$bank getName] $master_name $measured $goal]
}

# One buffer beside the clock pin drives everything that the port drove, so
# the port sees a single input. It delays the register tree and the bank
# branches alike.
set port_buffer [odb::dbInst_create $block $tap_master clock_port_buffer]
$port_buffer setLocation {*}[clear_of_obstacles {*}$root_location]
$port_buffer setPlacementStatus PLACED
set port_net [odb::dbNet_create $block clock_port_net]
$port_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $port_net
  }
}
[$port_buffer findITerm A] connect $root_net
[$port_buffer findITerm Y] connect $port_net
est::estimate_parasitic_net [sta::find_net [$root_net getName]]
est::estimate_parasitic_net [sta::find_net clock_port_net]

# Legal placement with the tree and branch buffers
detailed_placement
check_placement -verbose

# Branches as built
estimate_parasitics -placement
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
puts [format "Register mean arrival: %.1f ps at SS, %.1f ps at FF" $mean_slow $mean_fast]
set late_banks {}
dict for {bank branch} $branches {
  set pin [pin_name [$bank findITerm clk]]
  set tap [[[dict get $branch tap_buffer] findITerm A] getNet]
  set early [expr {$mean_fast - [clock_arrival $pin fast]}]
  puts [format "%s: tap %s, %.1f ps early at SS, %.1f ps early at FF" [$bank getName] [$tap getName] \
    [expr {$mean_slow - [clock_arrival $pin slow]}] $early]
  if {$early < $sram_clock_floor} {
    lappend late_banks [$bank getName]
  }
}
if {[llength $late_banks]} {
  utl::error FLW 25 "Under $sram_clock_floor ps early at FF before routing: $late_banks"
}

write_db $build_dir/4_2_sram_clock.odb
