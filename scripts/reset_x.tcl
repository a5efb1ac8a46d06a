# Four-state reset of a gate-level blt netlist, in Icarus

set check reset_x
set options [dict merge {-cycles 1 -stuck "" -limit 900} $argv]
foreach option {-netlist -out} {
  if {![dict exists $options $option]} {
    puts "FAIL $check: $option is required"
    exit 1
  }
}
set directory [dict get $options -out]
file mkdir $directory

source [file join [file dirname [info script]] gate_netlist.tcl]
read_pin_directions $check [list $cell_lef $sram_lef]
read_netlist $check [dict get $options -netlist]

# Bad input: the register behind one output holds its own value, so it
# never leaves the unknown state
set port [dict get $options -stuck]
if {$port ne ""} {
  set net $port
  while {1} {
    if {![info exists driver($net)]} {
      fail_now $check "no register found behind $port"
    }
    lassign $driver($net) name pin
    if {[string match SDFH* $master_of($name)] && $pin eq "QN"} {
      break
    }
    if {![regexp {^(BUF|HB|INV)} $master_of($name)]} {
      fail_now $check "$port is driven through $master_of($name) $name, not a register"
    }
    set net [dict get $pins_of($name) A]
  }
  reconnect $check $name D [dict get $pins_of($name) QN]
  puts "Bad input: D of $name, the register behind $port, tied to its own QN"
  write_netlist $directory/bad.v
}

# The load engine's flush tag is not reset, so that each reset's flush
# differs from the one before
set netlist $directory/blt_gate.v
write_simulation_netlist $netlist [list *u_load.flush_tag*]
set here [file dirname [file dirname [file normalize [info script]]]]
set sources [list $here/tb/reset_x_tb.sv $here/model/fakeram_256x128.sv $netlist]
set plusargs [list +reset_cycles=[dict get $options -cycles]]
if {[simulate $check reset_x_tb $sources $directory $plusargs [dict get $options -limit]]} {
  puts "FAIL $check: see $directory/reset_x_tb.log"
  exit 1
}
puts "PASS $check: every control output known after reset"
