# Scan flush through every chain of a gate-level blt netlist, in Icarus

set check scan_flush
set options [dict merge {-swap "" -wait 5 -limit 900} $argv]
foreach option {-netlist -chains -out} {
  if {![dict exists $options $option]} {
    puts "FAIL $check: $option is required"
    exit 1
  }
}
set chain_file [dict get $options -chains]
set directory [dict get $options -out]
file mkdir $directory

source [file join [file dirname [info script]] gate_netlist.tcl]
set chains 16

# Chain order as stitched
if {![file exists $chain_file]} {
  fail_now $check "$chain_file is missing"
}
set stream [open $chain_file]
gets $stream header
if {$header ne "chain,position,instance"} {
  fail_now $check "$chain_file does not start with chain,position,instance"
}
while {[gets $stream line] >= 0} {
  if {![regexp {^(\d+),(\d+),(.+)$} $line -> chain position name]} {
    fail_now $check "unparsed line in $chain_file: $line"
  }
  set expected [expr {[info exists order($chain)] ? [llength $order($chain)] : 0}]
  if {$chain >= $chains || $position != $expected} {
    fail_now $check "$chain_file is out of order at: $line"
  }
  lappend order($chain) $name
}
close $stream
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![info exists order($chain)]} {
    fail_now $check "chain $chain is missing from $chain_file"
  }
}

read_pin_directions $check [list $cell_lef $sram_lef]
read_netlist $check [dict get $options -netlist]

# Every flop of the netlist on a chain, and every chain entry a flop
set failures 0
set flops {}
foreach name [array names master_of] {
  if {[string match SDFH* $master_of($name)]} {
    lappend flops $name
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master_of($name)]} {
    puts "FAIL $check: $name is a $master_of($name), not a scan flop"
    incr failures
  }
}
set listed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach name $order($chain) {
    set on_chain($name) $chain
    incr listed
    if {![info exists master_of($name)] || ![string match SDFH* $master_of($name)]} {
      puts "FAIL $check: chain $chain lists $name, which is no scan flop of the netlist"
      incr failures
    }
  }
}
set unlisted 0
foreach name $flops {
  if {![info exists on_chain($name)]} {
    incr unlisted
  }
}
puts "Netlist: [llength $flops] scan flops, $listed on the chains of $chain_file, $unlisted on none"
if {$unlisted > 0} {
  incr failures
}

# Bad input: two scan links exchanged
if {[dict get $options -swap] ne ""} {
  set links {}
  foreach place [split [dict get $options -swap] ,] {
    lassign [split $place :] chain position
    set name [lindex $order($chain) $position]
    lappend links $name [dict get $pins_of($name) SI]
  }
  lassign $links first first_net second second_net
  reconnect $check $first SI $second_net
  reconnect $check $second SI $first_net
  puts "Bad input: SI of $first and of $second exchanged"
  write_netlist $directory/bad.v
  read_netlist $check $directory/bad.v
}

# Length from the stitch, polarity from the netlist's own path
set stream [open $directory/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [llength $order($chain)]
  lassign [trace_chain $chain] port traced inverted description
  if {$port eq "scan_out\[$chain\]" && $traced == $length} {
    puts "Netlist chain $chain: scan_in\[$chain\] to $port through $traced flops,\
      [expr {$inverted ? "inverting" : "not inverting"}]"
  } else {
    puts "FAIL $check: netlist chain $chain $description, through $traced flops\
      ($length in $chain_file)"
    incr failures
    if {$port eq ""} {
      set inverted [expr {$length % 2}]
    }
  }
  puts $stream "$chain $length $inverted"
}
close $stream

# The flush itself
set netlist $directory/blt_gate.v
write_simulation_netlist $netlist
set here [file dirname [file dirname [file normalize [info script]]]]
set sources [list $here/tb/scan_flush_tb.sv $here/model/fakeram_256x128.sv $netlist]
set plusargs [list +chains=$directory/scan_chains.txt +scan_en_wait=[dict get $options -wait]]
if {[simulate $check scan_flush_tb $sources $directory $plusargs [dict get $options -limit]]} {
  incr failures
}

if {$failures > 0} {
  puts "FAIL $check: see $directory/scan_flush_tb.log"
  exit 1
}
puts "PASS $check: every chain flushed"
