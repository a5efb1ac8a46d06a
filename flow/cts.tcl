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
set root_net [[$block findBTerm clk] getNet]

# Bank gates off the clock net while the register tree is built. The tree
# builder would otherwise split and balance them like register gates, near the
# register mean, while each bank must lead it (flow/sram_clock.tcl).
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
  if {$gate eq "" || [[$gate findITerm CLK] getNet] ne $root_net} {
    utl::error FLW 20 "[$inst getName]/clk is not behind a clock gate on the clock net"
  }
  [$gate findITerm CLK] disconnect
  lappend bank_gates $gate
}

# Clock gates split by location
#
# Synthesis gives each enable one gate, which can clock up to 190 registers
# across a unit. The tree builder then hangs a buffered subtree below each
# gate and balances the gates' clock pins against the ungated registers, so
# the gates are clocked about 75 ps ahead of the register mean at SS, and an
# enable path from a late register lost over 200 ps. Each gate is cloned once for every
# clock_gate_sinks registers, split by halving the group across its longer
# side, and each copy placed at its group's centre drives it directly. A
# group wider than clock_gate_span um is halved too, since a gate with no
# buffer below it gave up to 86 ps of clock slew at TT over 40 um or more.
proc split_by_location {iterms size {span 1e9}} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [iterm_center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_center $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $iterms] <= $size && $width + $height <= $span * $dbu} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [iterm_center $iterm] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [split_by_location $low $size $span] [split_by_location $high $size $span]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $bank_gates} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [split_by_location $sinks $clock_gate_sinks $clock_gate_span]
  set base [string map {. _ \\ {} \[ {} \] {}} [$gate getName]]
  set index -1
  foreach group $groups {
    incr index
    set centers [lmap iterm $group {iterm_center $iterm}]
    set x [expr {round([tcl::mathop::+ {*}[lmap center $centers {lindex $center 0}]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap center $centers {lindex $center 1}]] / [llength $group])}]
    if {$index == 0} {
      $gate setLocation $x $y
      continue
    }
    set clone [odb::dbInst_create $block $gate_master ${base}_split$index]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${base}_split${index}_clk]
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "Clock gates: [llength $gates] split into [expr {[llength $gates] + $clones}]"
global_connect
detailed_placement
estimate_parasitics -placement

# Register tree up to the clock gates. Each gate copy sits among its own
# registers and drives them with no buffer, so only the clock port's net is
# built. Dummy loads would only balance the builder's own estimate, which the
# delay chain trim below corrects from measured arrivals.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -clk_nets [$root_net getName]
set_propagated_clock [all_clocks]

# Leaf buffers
#
# The builder can hang a register straight on an upper tree net, one that
# branches to two or more tree buffers or clock gates. Such a net spans a
# large part of the block, and one register 60 um from its driver saw 121 ps
# of clock slew at TT (run r10). Every register on a net of that kind gets a
# leaf buffer beside it, one for each group of registers, which also puts it
# one stage later, nearer its peers below the buffers. Leaf nets that drive
# one delay buffer besides their registers are left as they are.
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set leaf_buffers 0
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set tree_cells 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
      incr tree_cells
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {$tree_cells < 2 || ![llength $registers]} {
    continue
  }
  foreach group [split_by_location $registers $clock_gate_sinks] {
    set centers [lmap iterm $group {iterm_center $iterm}]
    set x [expr {round([tcl::mathop::+ {*}[lmap center $centers {lindex $center 0}]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap center $centers {lindex $center 1}]] / [llength $group])}]
    set buffer [odb::dbInst_create $block $leaf_master clock_leaf_buffer$leaf_buffers]
    set leaf_net [odb::dbNet_create $block clock_leaf_net$leaf_buffers]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
    incr moved [llength $group]
  }
}
puts "Leaf buffers: $leaf_buffers for $moved registers on upper tree nets"
global_connect
detailed_placement
estimate_parasitics -placement

# Rising arrival at a pin in ps, or empty. An incremental update of the
# arrivals is enough, while a slack query would also redo the required times.
proc clock_arrival {pin_name corner} {
  sta::find_timing_cmd 0
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk $corner]} {
    return {}
  }
  return [expr {1e12 * [dict get $times clk $corner]}]
}

# Register clock pins reached from a net through buffers alone
proc buffered_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        utl::warn FLW 26 "Clock buffer [$inst getName] drives nothing, a dummy load of the tree builder"
        continue
      }
      lappend sinks {*}[buffered_sinks $output]
    } elseif {![string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks "[$inst getName]/CLK"
    }
  }
  return $sinks
}

# Mean arrival at SS of the ungated registers and of the gated ones
proc register_means {ungated} {
  set latencies [dict get [::clock_arrival::latencies [list $::sram_master]] clk]
  set sums {0.0 0.0}
  set counts {0 0}
  dict for {pin times} $latencies {
    set index [expr {[dict exists $ungated [string map {\\ {}} [get_full_name $pin]]] ? 0 : 1}]
    lset sums $index [expr {[lindex $sums $index] + 1e12 * [dict get $times slow]}]
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  return [list [expr {[lindex $sums 0] / [lindex $counts 0]}] [expr {[lindex $sums 1] / [lindex $counts 1]}]]
}

# The builder gives the ungated registers a tree of their own behind a chain
# of delay buffers, sized against its estimate of the clock gates' insertion.
# On this design that chain overshoots by about 40 ps at SS, which shows as
# skew between the ungated and the gated registers. We take as many buffers
# off the head of the chain as the difference between the two means covers.
set chain {}
set net $root_net
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match delaybuf* [$inst getName]]} {
      set next $inst
    }
  }
  if {$next eq ""} {
    break
  }
  lappend chain $next
  set net [[$next findITerm Y] getNet]
}
set ungated {}
foreach pin [buffered_sinks $net] {
  dict set ungated [string map {\\ {}} $pin] 1
}
if {![llength $chain] || ![dict size $ungated]} {
  utl::error FLW 23 "No delay chain ahead of the ungated register tree"
}
lassign [register_means $ungated] ungated_mean gated_mean
set head [clock_arrival "[[lindex $chain 0] getName]/A" slow]
set tail [clock_arrival "[[lindex $chain end] getName]/Y" slow]
set stage [expr {($tail - $head) / [llength $chain]}]
set count [expr {min([llength $chain], max(0, round(($ungated_mean - $gated_mean) / $stage)))}]
puts [format "Ungated registers: %d behind %d delay buffers of %.1f ps, mean %.1f ps at SS against %.1f gated, %d buffers off" \
  [dict size $ungated] [llength $chain] $stage $ungated_mean $gated_mean $count]
foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  est::estimate_parasitic_net [sta::find_net [$input getName]]
}
lassign [register_means $ungated] ungated_mean gated_mean
puts [format "Ungated mean %.1f ps at SS against %.1f gated" $ungated_mean $gated_mean]

# Banks stay off the clock until flow/sram_clock.tcl gives each its branch
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Register arrivals, and the clock gates' own clock pins
set latencies [dict get [::clock_arrival::latencies [list $sram_master]] clk]
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]
foreach corner $corners {
  set values {}
  dict for {pin times} $latencies {
    lappend values [expr {1e12 * [dict get $times $corner]}]
  }
  set gate_values {}
  foreach pin $gate_pins {
    set arrival [clock_arrival [get_full_name $pin] $corner]
    if {$arrival ne ""} {
      lappend gate_values $arrival
    }
  }
  puts [format "Tree at %s: registers %.1f / %.1f / %.1f ps (min / mean / max), %d clock gates at mean %.1f ps" \
    $corner [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [llength $gate_values] [expr {[tcl::mathop::+ {*}$gate_values] / [llength $gate_values]}]]
}

write_db $build_dir/4_1_tree.odb
