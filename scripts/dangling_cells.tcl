# Cells of a blt database whose outputs reach no port, macro or sequential cell
source flow/config.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
if {![file exists $database]} {
  puts "FAIL dangling_cells: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL dangling_cells: $database holds no design"
  exit 1
}

# Sort the cells
# Tie, tap, fill, decap and antenna cells have no load by design and are never
# reported, and an antenna diode is no use of its net. A macro or a cell with
# a clock pin (flop, latch, clock gate) uses every input net, and so does a
# port.
set physical {CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
set checked {}
set checked_set {}
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName]]} continue
  lappend checked $inst
  dict set checked_set $inst 1
  if {[$master isBlock]} {
    dict set sinks $inst 1
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      dict set sinks $inst 1
      break
    }
  }
}

proc signal_pins {inst direction} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set type [$pin getIoType]
    if {$type eq $direction || $type eq "INOUT"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mark used nets
# A net is used when it reaches a port or an input of a macro or sequential
# cell. A combinational cell on a used net uses its own input nets, so the
# marks spread back from the sinks through any depth of logic.
set used {}
set queue {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set reached [expr {[llength [$net getBTerms]] > 0}]
  foreach pin [$net getITerms] {
    if {$reached} break
    if {[$pin getIoType] ne "OUTPUT" && [dict exists $sinks [$pin getInst]]} {
      set reached 1
    }
  }
  if {$reached} {
    dict set used $net 1
    lappend queue $net
  }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set net [lindex $queue $next]
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "INPUT"} continue
    set inst [$pin getInst]
    if {![dict exists $checked_set $inst] || [dict exists $sinks $inst]} continue
    foreach input [signal_pins $inst INPUT] {
      set input_net [$input getNet]
      if {$input_net eq "NULL" || [dict exists $used $input_net]} continue
      dict set used $input_net 1
      lappend queue $input_net
    }
  }
}

# Find dangling cells
# A cell is dangling when none of its outputs is on a used net
set dangling {}
set idle {}
foreach inst $checked {
  set outputs [signal_pins $inst OUTPUT]
  if {[llength $outputs] == 0} continue
  set unused {}
  foreach pin $outputs {
    set net [$pin getNet]
    if {$net eq "NULL" || ![dict exists $used $net]} {
      lappend unused $pin
    }
  }
  if {[llength $unused] == [llength $outputs]} {
    dict set dangling $inst 1
  } else {
    lappend idle {*}$unused
  }
}

# Dangling cells on the nets of a cell's outputs that they load (OUTPUT),
# or on the nets of its inputs that they drive (INPUT)
proc dangling_neighbours {inst direction} {
  global dangling
  set cells {}
  foreach pin [signal_pins $inst $direction] {
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    foreach other_pin [$net getITerms] {
      # A pin of the same direction is a fellow load or driver, not a neighbour
      if {[$other_pin getIoType] eq $direction} continue
      set other [$other_pin getInst]
      if {$other ne $inst && [dict exists $dangling $other]} {
        lappend cells $other
      }
    }
  }
  return [lsort -unique $cells]
}

# Loads of each dangling cell that are dangling cells too
proc dangling_loads {inst} {
  return [dangling_neighbours $inst OUTPUT]
}

# Open outputs
# A used cell with a further output that reaches no dangling cell is reported
# apart, since no chain holds it.
set open {}
foreach pin $idle {
  set net [$pin getNet]
  set reaches 0
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {[dict exists $dangling [$load getInst]]} {
        set reaches 1
      }
    }
  }
  if {!$reaches} {
    lappend open $pin
  }
}

# Level within a chain
# Level 1 drives no dangling cell, and each cell sits one level above
# its highest dangling load. The walk is iterative because a chain can be
# thousands of cells deep, and a loop among dangling cells ends it.
set level {}
dict for {inst flag} $dangling {
  if {[dict exists $level $inst]} continue
  set stack [list $inst]
  set open_walk [dict create $inst 1]
  while {[llength $stack] > 0} {
    set top [lindex $stack end]
    set pending {}
    set highest 0
    foreach load [dangling_loads $top] {
      if {[dict exists $level $load]} {
        set highest [expr {max($highest, [dict get $level $load])}]
      } elseif {![dict exists $open_walk $load]} {
        lappend pending $load
      }
    }
    if {[llength $pending] > 0} {
      foreach load $pending {
        dict set open_walk $load 1
        lappend stack $load
      }
      continue
    }
    dict set level $top [expr {$highest + 1}]
    dict unset open_walk $top
    set stack [lrange $stack 0 end-1]
  }
}

# Group into chains
# Dangling cells joined by a net, in either direction, form one chain. Its
# depth is the level of its highest cell.
set chain_of {}
set chains {}
dict for {inst flag} $dangling {
  if {[dict exists $chain_of $inst]} continue
  set members {}
  set queue [list $inst]
  dict set chain_of $inst [llength $chains]
  while {[llength $queue] > 0} {
    set member [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    lappend members $member
    set neighbours [concat [dangling_loads $member] [dangling_neighbours $member INPUT]]
    foreach other $neighbours {
      if {![dict exists $chain_of $other]} {
        dict set chain_of $other [llength $chains]
        lappend queue $other
      }
    }
  }
  lappend chains $members
}

# Describe where each output goes
proc output_text {inst} {
  global dangling
  set parts {}
  foreach pin [signal_pins $inst OUTPUT] {
    set name [[$pin getMTerm] getName]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      lappend parts "$name no net"
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst} {
        lappend loads [[$load getInst] getName]
      }
    }
    if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
      lappend parts "$name net [$net getName] has no load"
    } else {
      lappend parts "$name net [$net getName] to [join [lsort $loads] {, }]"
    }
  }
  return [join $parts "; "]
}

# Report chains
# Names are grouped with their digits replaced by N, which tells the tree
# builder's cells (clkload*, clkbuf_*) from synthesis names (_N_).
array set by_master {}
array set by_origin {}
set ordered [lsort -integer -decreasing -index 0 [lmap members $chains {
  list [tcl::mathfunc::max {*}[lmap inst $members {dict get $level $inst}]] $members
}]]
set number 0
foreach item $ordered {
  lassign $item depth members
  incr number
  puts "Chain $number: depth $depth, [llength $members] [expr {[llength $members] == 1 ? "cell" : "cells"}]"
  set by_level [lsort -integer -decreasing -index 0 [lmap inst $members {list [dict get $level $inst] $inst}]]
  foreach entry $by_level {
    set inst [lindex $entry 1]
    set master [[$inst getMaster] getName]
    puts "Dangling [$inst getName] ($master) chain $number level [dict get $level $inst]: [output_text $inst]"
    incr by_master($master)
    incr by_origin([regsub -all {[0-9]+} [$inst getName] N])
  }
}
foreach pin $open {
  set inst [$pin getInst]
  set net [$pin getNet]
  set reason [expr {$net eq "NULL" ? "no net" : "net [$net getName] has no load"}]
  puts "Open output [$inst getName] ([[$inst getMaster] getName]) [[$pin getMTerm] getName]: $reason"
}
foreach master [lsort [array names by_master]] {
  puts [format "  %-28s %6d" $master $by_master($master)]
}
foreach origin [lsort [array names by_origin]] {
  puts [format "  %-28s %6d" $origin $by_origin($origin)]
}

# Verdict
set count [dict size $dangling]
set file [file tail $database]
if {[llength $checked] == 0} {
  puts "FAIL dangling_cells: no cells in $file"
  exit 1
}
if {$count > 0 || [llength $open] > 0} {
  puts "FAIL dangling_cells: $count cells in [llength $chains] chains reach no port, macro or\
    sequential cell, and [llength $open] outputs of used cells drive nothing, in $file\
    ([llength $checked] cells checked)"
  exit 1
}
puts "PASS dangling_cells: every cell reaches a port, macro or sequential cell in $file\
  ([llength $checked] cells checked, [dict size $sinks] of them sinks)"
