# Worst clock slew at the register clock pins of a blt database, one corner
source flow/config.tcl
set_thread_count $backend_threads

set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : ""}]
if {![file exists $database]} {
  puts "FAIL input: $database is missing"
  exit 1
}
if {$corner ni {SS TT FF}} {
  puts "FAIL input: corner $corner is not SS, TT or FF"
  exit 1
}

suppress_message STA 1212
read_cell_lefs
foreach file [cell_libraries $corner $vt_flavours] {
  read_liberty $file
}
read_liberty $sram_lib
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Clock pins of flops, latches and clock gates, banks apart
set block [ord::get_db_block]
set slews {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    puts "FAIL pin: [$inst getName]/CLK not found in timing"
    exit 1
  }
  lappend slews [list [expr {[get_property $pin slew_max]}] [$inst getName] [[$iterm getNet] getName]]
}
if {[llength $slews] < 1000} {
  puts "FAIL pins: only [llength $slews] register clock pins found"
  exit 1
}

set slews [lsort -real -decreasing -index 0 $slews]
set over 0
if {$limit ne ""} {
  foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
  }
}
puts [format "Register clock pins at %s: %d, worst slew %.1f ps%s" $corner [llength $slews] \
  [lindex $slews 0 0] [expr {$limit eq "" ? "" : ", $over over $limit ps"}]]
foreach entry [lrange $slews 0 4] {
  puts [format "  %6.1f ps  %s on %s" {*}$entry]
}
if {$over > 0} {
  puts "FAIL clock slew: $over register clock pins over $limit ps at $corner"
  exit 1
}
