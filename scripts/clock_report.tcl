# Clock tree figures of a blt database at SS and FF, and the bank clock offset
source flow/config.tcl
set_thread_count $backend_threads

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/6_final.odb"}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$build_dir/reports/clock.rpt"}]
foreach file [list $database] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}

suppress_message STA 1212
read_corner_views
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Extracted parasitics where the final stage wrote them, else estimates
set parasitics "placement estimate"
set spef_found 0
foreach corner $corners {
  set spef [file rootname $database].$corner.spef
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
    incr spef_found
  }
}
if {$spef_found == [llength $corners]} {
  set parasitics "extracted"
} elseif {$spef_found} {
  puts "FAIL input: SPEF for only $spef_found of [llength $corners] corners"
  exit 1
} else {
  set_layer_parasitics
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Register latencies, banks apart
set block [ord::get_db_block]
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend bank_pins "[$inst getName]/clk"
  }
}
if {[llength $bank_pins] != 8} {
  puts "FAIL banks: found [llength $bank_pins] bank clock pins, expected 8"
  exit 1
}

set latencies [::clock_arrival::latencies [list $sram_master]]
if {![dict exists $latencies clk]} {
  puts "FAIL clock: no propagated arrival at any register"
  exit 1
}
set registers [dict get $latencies clk]

set failures 0
set lines {}
lappend lines "Clock clk, $parasitics parasitics, [dict size $registers] register clock pins"
lappend lines ""
lappend lines [format "%-8s %10s %10s %10s %10s" corner min_ps mean_ps max_ps skew_ps]
set means {}
foreach corner $corners {
  set values {}
  dict for {pin times} $registers {
    lappend values [expr {1e12 * [dict get $times $corner]}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $corner $mean
  lappend lines [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner $low $mean $high [expr {$high - $low}]]
}

# The GPU core's tree is balanced to release 1.1's register insertion (run
# r16), so either speed grade must stay within 10 ps of it at SS and FF once
# extracted. CLOCK_INSERTION_REFERENCE replaces the reference for the bad case.
if {[info exists ::env(CLOCK_INSERTION_REFERENCE)]} {
  set release_insertion $::env(CLOCK_INSERTION_REFERENCE)
}
lappend lines ""
foreach corner $corners {
  set reference [dict get $release_insertion $corner]
  set shift [expr {[dict get $means $corner] - $reference}]
  set verdict ""
  if {$parasitics ne "extracted"} {
    set verdict "  (estimate, not judged)"
  } elseif {abs($shift) > $release_insertion_tolerance} {
    set verdict "  FAIL, more than $release_insertion_tolerance ps from release 1.1"
    incr failures
  }
  lappend lines [format "insertion at %s: %.1f ps, release 1.1 %.1f ps, %+.1f ps%s" \
    $corner [dict get $means $corner] $reference $shift $verdict]
}

# Bank clock pins must be early against the register mean, by at least
# sram_clock_minimum at FF
lappend lines ""
lappend lines [format "%-32s %14s %14s" bank early_slow_ps early_fast_ps]
foreach name $bank_pins {
  set pin [get_pins $name]
  if {$pin eq ""} {
    puts "FAIL banks: no pin $name"
    exit 1
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    lappend lines "$name: no clock arrival"
    incr failures
    continue
  }
  set early {}
  foreach corner $corners {
    dict set early $corner [expr {[dict get $means $corner] - 1e12 * [dict get $times clk $corner]}]
  }
  set verdict ""
  if {[dict get $early fast] < $sram_clock_minimum} {
    set verdict "  FAIL, under $sram_clock_minimum ps at FF"
    incr failures
  }
  lappend lines [format "%-32s %14.1f %14.1f%s" [string map {\\ {}} $name] [dict get $early slow] [dict get $early fast] $verdict]
}

# Clock network cells by master: buffers, inverters and gates reached from the
# clock port, dummy loads included
set tree_cells {}
set queue [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG|CKINV|HB)} $master] || [dict exists $seen [$inst getName]]} {
      continue
    }
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    dict set seen [$inst getName] 1
    dict incr tree_cells $master
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
lappend lines ""
lappend lines [format "%-28s %8s" clock_cell count]
set total 0
foreach master [lsort [dict keys $tree_cells]] {
  lappend lines [format "%-28s %8d" $master [dict get $tree_cells $master]]
  incr total [dict get $tree_cells $master]
}
lappend lines [format "%-28s %8d" total $total]

file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

if {$failures} {
  puts "clock_report: $failures checks fail"
  exit 1
}
puts "clock_report: passed"
